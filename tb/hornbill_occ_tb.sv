`timescale 1ns / 1ps

// Self-checking top-level testbench, one run per +test=
module hornbill_occ_tb;
  import hb_tb_model_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         qry_valid;
  logic         qry_ready;
  logic [63:0]  qry_data;
  logic         tex_valid;
  logic         tex_ready;
  logic [127:0] tex_data;
  logic         tex_last;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hornbill_occ dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .qry_valid (qry_valid),
    .qry_ready (qry_ready),
    .qry_data  (qry_data),
    .tex_valid (tex_valid),
    .tex_ready (tex_ready),
    .tex_data  (tex_data),
    .tex_last  (tex_last),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run control
  string       test_name;
  int unsigned seed;
  real         period_ns;
  longint      cycle;
  longint      max_cycles;
  int          error_count;
  bit          armed;

  // random sources, one for stimulus and one for handshake timing
  logic [63:0] stimulus_state;
  logic [63:0] timing_state;

  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [31:0] stimulus_random();
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state[63:32];
  endfunction

  function automatic logic [31:0] timing_random();
    timing_state = xorshift(timing_state);
    return timing_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] value;
    value = stimulus_random();
    return int'(value % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_texel();
    return {stimulus_random(), stimulus_random(), stimulus_random(), stimulus_random()};
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  // clock
  initial begin
    int high_ps;
    int low_ps;
    clk = 1'b0;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // host stream queues
  typedef struct packed {
    logic [63:0] data;
    logic [63:0] not_before;
  } packet_item_t;

  typedef struct packed {
    logic        last;
    logic [127:0] data;
    logic [63:0] not_before;
  } texel_item_t;

  packet_item_t packet_queue[$];
  texel_item_t  texel_queue[$];
  bit           packet_taken;
  bit           texel_taken;
  int           packet_idle_pct;
  int           texel_idle_pct;
  int           result_idle_pct;
  bit           result_manual;

  // host drivers, which change inputs only at the falling edge
  always @(negedge clk) begin
    int draw;
    if (packet_taken && packet_queue.size() != 0) begin
      void'(packet_queue.pop_front());
    end
    packet_taken = 1'b0;
    draw = int'(timing_random() % 100);
    if (packet_queue.size() != 0 && packet_queue[0].not_before <= 64'(cycle + 1) && draw >= packet_idle_pct) begin
      qry_valid = 1'b1;
      qry_data = packet_queue[0].data;
    end else begin
      qry_valid = 1'b0;
      qry_data = {timing_random(), timing_random()};
    end

    if (texel_taken && texel_queue.size() != 0) begin
      void'(texel_queue.pop_front());
    end
    texel_taken = 1'b0;
    draw = int'(timing_random() % 100);
    if (texel_queue.size() != 0 && texel_queue[0].not_before <= 64'(cycle + 1) && draw >= texel_idle_pct) begin
      tex_valid = 1'b1;
      tex_data = texel_queue[0].data;
      tex_last = texel_queue[0].last;
    end else begin
      tex_valid = 1'b0;
      tex_data = {timing_random(), timing_random(), timing_random(), timing_random()};
      tex_last = timing_random() % 2 == 1;
    end

    draw = int'(timing_random() % 100);
    if (!result_manual) begin
      res_ready = draw >= result_idle_pct;
    end
  end

  // model of the block as seen at its ports
  typedef struct packed {
    logic        done;
    logic        unknown;
    logic [63:0] result;
    logic [63:0] packet;
    logic [31:0] set_index;
    logic [63:0] accept_cycle;
    logic        held_up;
    logic        alone;
    logic [SLOT_CYCLES-1:0] rows_known;
    mlp_config_t config_state;
  } expect_t;

  logic [127:0] tile_memory [2][4][BANK_WORDS];
  bit           tile_known [2][4][BANK_WORDS];
  logic [255:0] weight_rows [64];
  bit           row_known [64];
  logic [31:0]  staging [8];
  logic [7:0]   staging_flags;
  logic [OUTPUTS-1:0][31:0] bias1;
  logic [OUTPUTS-1:0][31:0] bias2;
  logic [4:0]   shift;

  geometry_t    set_geometry[$];
  longint       geometry_cycle[$];
  int           load_set;
  int           load_count;
  int           closed_sets;
  int           read_set;
  expect_t      expected[$];

  // texel writes and row writes that a reset may cut short
  logic [10:0]  recent_place[$];
  longint       recent_cycle[$];
  int           pending_row[$];
  longint       pending_accept[$];
  longint       pending_clear[$];

  // statistics
  int           results_checked;
  int           results_unchecked;
  int           texels_taken;
  longint       first_result_cycle;
  longint       last_result_cycle;
  longint       last_progress_cycle;
  int           config_checks;

  // result latency, and what can hold a query up on its way
  longint       offer_cycle;
  bit           offer_seen;
  longint       last_offer;
  bit           last_offer_valid;
  longint       last_result_stall;
  int           wait_for_set;
  int           wait_for_start;
  int           config_results_left;
  longint       front_clear_cycle;

  // The counters start at their declaration because Verilator (5.046, with
  // --timing) kept the initial block's values for them to the end of the run.
  int           latency_timed = 0;
  int           latency_queued = 0;
  int           latency_on_grid = 0;
  int           latency_alone = 0;
  longint       latency_low = 0;
  longint       latency_high = 0;

  // reference vectors
  logic [63:0]  vector_packets [65536];
  logic [131:0] vector_texels [65536];
  logic [63:0]  vector_results [65536];
  logic [31:0]  vector_counts [3];
  bit           vectors_active;
  int           vector_index;

  function automatic mlp_config_t current_config();
    mlp_config_t state;
    for (int r = 0; r < SLOT_CYCLES; r++) begin
      state.rows[r] = weight_rows[r];
    end
    state.bias1 = bias1;
    state.bias2 = bias2;
    state.shift = shift;
    return state;
  endfunction

  // predict one result, and note whether every input it reads is known
  function automatic expect_t predict(expect_t entry);
    logic [11:0][127:0] texels;
    logic [11:0][12:0]  weights;
    geometry_t          geometry;
    int                 buffer;
    bit                 known;

    geometry = set_geometry[entry.set_index];
    buffer = int'(entry.set_index) % 2;
    known = &entry.rows_known;
    for (int p = 0; p < 3; p++) begin
      for (int k = 0; k < 4; k++) begin
        corner_t place;
        place = plane_corner(geometry, p, entry.packet, k);
        texels[4*p + k] = tile_memory[buffer][place.bank][place.word];
        weights[4*p + k] = place.weight;
        known &= tile_known[buffer][place.bank][place.word];
      end
    end
    entry.result = result_word(entry.packet, classify(blend_feature(texels, weights), entry.config_state));
    entry.done = 1'b1;
    entry.unknown = !known;
    if (!known) begin
      fail($sformatf("stimulus: query tag %h reads a texel or weight row that was never written", entry.packet[51:36]));
    end
    return entry;
  endfunction

  function automatic int started_sets();
    return load_set + (load_count > 0 ? 1 : 0);
  endfunction

  // Packets that wait for a tile set, the geometry queue or an MLP drain hold
  // up every later packet, so the later queries are not timed until a few
  // cycles after the cause has cleared.
  function automatic void note_wait(logic [63:0] packet);
    int queued;
    case (packet[63:60])
      KIND_QUERY, KIND_TILE: begin
        if (read_set >= closed_sets && read_set > wait_for_set) begin
          wait_for_set = read_set;
        end
      end
      KIND_GEOMETRY: begin
        queued = set_geometry.size() - started_sets();
        if (queued >= 2 && started_sets() + queued - 1 > wait_for_start) begin
          wait_for_start = started_sets() + queued - 1;
        end
      end
      KIND_WEIGHT, KIND_BIAS, KIND_SHIFT: begin
        if (expected.size() > config_results_left) begin
          config_results_left = expected.size();
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void clear_waits();
    if (wait_for_set >= 0 && closed_sets > wait_for_set) begin
      wait_for_set = -1;
      front_clear_cycle = cycle;
    end
    if (wait_for_start >= 0 && started_sets() > wait_for_start) begin
      wait_for_start = -1;
      front_clear_cycle = cycle;
    end
  endfunction

  function automatic bit front_held();
    return wait_for_set >= 0 || wait_for_start >= 0 || config_results_left > 0 || cycle - front_clear_cycle <= 4;
  endfunction

  function automatic void take_packet(logic [63:0] packet);
    note_wait(packet);
    case (packet[63:60])
      KIND_QUERY: begin
        expect_t entry;
        entry = '0;
        entry.packet = packet;
        entry.set_index = 32'(read_set);
        entry.accept_cycle = 64'(cycle);
        entry.held_up = front_held();
        entry.alone = expected.size() == 0;
        entry.config_state = current_config();
        for (int r = 0; r < SLOT_CYCLES; r++) begin
          entry.rows_known[r] = row_known[r];
        end
        if (read_set >= set_geometry.size()) begin
          fail("stimulus: QUERY sent before the GEOMETRY of its tile set");
        end else if (read_set < closed_sets) begin
          entry = predict(entry);
        end
        expected.push_back(entry);
      end
      KIND_WEIGHT: begin
        staging[packet[34:32]] = packet[31:0];
        staging_flags[packet[34:32]] = 1'b1;
        if (&staging_flags) begin
          weight_rows[packet[41:36]] = {staging[7], staging[6], staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};
          row_known[packet[41:36]] = 1'b1;
          staging_flags = '0;
          pending_row.push_back(int'(packet[41:36]));
          pending_accept.push_back(cycle);
          pending_clear.push_back(0);
        end
      end
      KIND_BIAS: begin
        if (packet[36]) begin
          bias2[packet[35:32]] = packet[31:0];
        end else begin
          bias1[packet[35:32]] = packet[31:0];
        end
      end
      KIND_SHIFT: begin
        shift = packet[4:0];
      end
      KIND_GEOMETRY: begin
        set_geometry.push_back(geometry_t'(packet[41:0]));
        geometry_cycle.push_back(cycle);
      end
      KIND_TILE: begin
        read_set++;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void take_texel(logic last, logic [127:0] data);
    int buffer;
    buffer = load_set % 2;
    texels_taken++;
    if (load_set >= set_geometry.size()) begin
      fail($sformatf("texel of tile set %0d taken while the geometry queue was empty", load_set));
    end else begin
      corner_t place;
      if (load_count == 0 && geometry_cycle[load_set] >= cycle) begin
        fail($sformatf("first texel of tile set %0d taken with its GEOMETRY packet", load_set));
      end
      place = stream_place(set_geometry[load_set], load_count);
      if (place.weight == 0) begin
        tile_memory[buffer][place.bank][place.word] = data;
        tile_known[buffer][place.bank][place.word] = 1'b1;
        recent_place.push_back({buffer[0], place.bank, place.word});
        recent_cycle.push_back(cycle);
      end
    end
    load_count++;
    if (last) begin
      load_set++;
      load_count = 0;
      closed_sets = load_set;
      foreach (expected[i]) begin
        if (!expected[i].done && int'(expected[i].set_index) == closed_sets - 1) begin
          expected[i] = predict(expected[i]);
        end
      end
    end
  endfunction

  function automatic void take_result(logic [63:0] data);
    expect_t entry;
    if (expected.size() == 0) begin
      fail($sformatf("result %h with no query outstanding", data));
      return;
    end
    entry = expected.pop_front();
    if (first_result_cycle < 0) begin
      first_result_cycle = cycle;
    end
    last_result_cycle = cycle;
    check_latency(entry);
    if (!entry.done) begin
      fail($sformatf("result %h for tag %h before its tile set %0d closed", data, entry.packet[51:36], entry.set_index));
      return;
    end
    if (entry.unknown) begin
      results_unchecked++;
    end else if (data !== entry.result) begin
      fail($sformatf("tag %h: expected tag %h class %0d logit %0d, got tag %h class %0d logit %0d (bits 47:36 %h)",
                     entry.packet[51:36], entry.result[63:48], entry.result[35:32], $signed(entry.result[31:0]),
                     data[63:48], data[35:32], $signed(data[31:0]), data[47:36]));
    end else begin
      results_checked++;
    end
    if (vectors_active) begin
      if (vector_index >= int'(vector_counts[2])) begin
        fail("more results than the reference vectors hold");
      end else if (entry.result !== vector_results[vector_index]) begin
        fail($sformatf("model differs from reference vector result %0d: model %h, file %h",
                       vector_index, entry.result, vector_results[vector_index]));
      end
      vector_index++;
    end
  endfunction

  // A query that finds the block empty has its result offered exactly
  // RESULT_LATENCY cycles after its transfer. Behind another query, while the
  // MLP still runs the slot grid of that query, the result comes on the grid,
  // at least one slot after the previous result and no earlier than
  // RESULT_LATENCY_MIN after the transfer. The exact check applies where
  // res_ready was high from 64 cycles before the previous result on, and
  // nothing held the query up in the front end.
  function automatic void check_latency(expect_t entry);
    longint accepted;
    longint latency;
    longint previous;
    longint due;
    longint window;
    bit     on_grid;

    accepted = longint'(entry.accept_cycle);
    latency = offer_cycle - accepted;
    previous = last_offer;
    if (latency < RESULT_LATENCY_MIN) begin
      fail($sformatf("tag %h: result offered %0d cycles after the query, under %0d",
                     entry.packet[51:36], latency, RESULT_LATENCY_MIN));
    end

    // due cycle
    on_grid = last_offer_valid && accepted + RESULT_LATENCY <= previous + SLOT_GRID_HOLD;
    due = accepted + RESULT_LATENCY;
    if (on_grid) begin
      due = previous + SLOT_CYCLES;
      while (due < accepted + RESULT_LATENCY_MIN) begin
        due += SLOT_CYCLES;
      end
    end

    // conditions
    window = accepted;
    if (!entry.alone) begin
      window = (previous < accepted ? previous : accepted) - RESULT_LATENCY;
    end
    if (!entry.held_up && last_result_stall < window) begin
      if (!on_grid) begin
        latency_alone++;
      end else if (due == previous + SLOT_CYCLES) begin
        latency_queued++;
      end else begin
        latency_on_grid++;
      end
      if (latency_timed == 0 || latency < latency_low) begin
        latency_low = latency;
      end
      if (latency > latency_high) begin
        latency_high = latency;
      end
      latency_timed++;
      if (offer_cycle != due || latency > RESULT_LATENCY_MAX) begin
        fail($sformatf("tag %h: result offered %0d cycles after the query, expected %0d%s", entry.packet[51:36], latency,
                       due - accepted, last_offer_valid ? $sformatf(", previous result %0d cycles before", offer_cycle - previous) : ""));
      end
    end

    last_offer = offer_cycle;
    last_offer_valid = 1'b1;
    if (config_results_left > 0) begin
      config_results_left--;
      if (config_results_left == 0) begin
        front_clear_cycle = cycle;
      end
    end
  endfunction

  // a reset drops everything but the memories, and writes it may have cut short
  function automatic void reset_model();
    expected.delete();
    set_geometry.delete();
    geometry_cycle.delete();
    load_set = 0;
    load_count = 0;
    closed_sets = 0;
    read_set = 0;
    staging_flags = '0;
    bias1 = '0;
    bias2 = '0;
    shift = '0;
    foreach (recent_place[i]) begin
      tile_known[recent_place[i][10]][recent_place[i][9:8]][recent_place[i][7:0]] = 1'b0;
    end
    recent_place.delete();
    recent_cycle.delete();
    foreach (pending_row[i]) begin
      row_known[pending_row[i]] = 1'b0;
    end
    pending_row.delete();
    pending_accept.delete();
    pending_clear.delete();
    offer_seen = 1'b0;
    last_offer_valid = 1'b0;
    wait_for_set = -1;
    wait_for_start = -1;
    config_results_left = 0;
    front_clear_cycle = cycle;
  endfunction

  // A row write counts as done 16 cycles after every earlier query has left.
  function automatic void age_writes();
    while (recent_cycle.size() != 0 && recent_cycle[0] < cycle - 16) begin
      void'(recent_place.pop_front());
      void'(recent_cycle.pop_front());
    end
    foreach (pending_row[i]) begin
      if (pending_clear[i] == 0 && (expected.size() == 0 || longint'(expected[0].accept_cycle) > pending_accept[i])) begin
        pending_clear[i] = cycle;
      end
    end
    while (pending_row.size() != 0 && pending_clear[0] != 0 && pending_clear[0] < cycle - 16) begin
      void'(pending_row.pop_front());
      void'(pending_accept.pop_front());
      void'(pending_clear.pop_front());
    end
  endfunction

  // rst_n as sampled at the last three rising edges
  logic rst_seen1;
  logic rst_seen2;
  logic rst_seen3;
  logic [63:0] result_hold;

  // stream state seen at the ports
  bit texel_set_open;
  bit packets_blocked;

  // Whether a packet just taken may still hold up later ones in the front
  // end. A QUERY clears it, because the rate check waits for the query's
  // result, which it gives only after every packet up to it has moved on.
  function automatic bit packet_may_wait(logic [63:0] packet, bit idle, bit blocked);
    case (packet[63:60])
      KIND_QUERY: return 1'b0;
      KIND_GEOMETRY, KIND_TILE: return 1'b1;
      default: return blocked || !idle;
    endcase
  endfunction

  function automatic bit is_config(logic [63:0] packet);
    return packet[63:60] inside {KIND_WEIGHT, KIND_BIAS, KIND_SHIFT};
  endfunction

  // monitor
  always @(posedge clk) begin
    bit in_reset;
    bit idle;
    cycle = cycle + 1;
    in_reset = !rst_seen2;
    if (in_reset) begin
      armed = 1'b1;
    end

    if (armed) begin
      if (in_reset) begin
        if (qry_ready !== 1'b0 || tex_ready !== 1'b0 || res_valid !== 1'b0) begin
          fail($sformatf("qry_ready %b tex_ready %b res_valid %b while in reset", qry_ready, tex_ready, res_valid));
        end
        if (!rst_seen3 && res_data !== '0) begin
          fail($sformatf("res_data %h is not cleared by reset", res_data));
        end
        result_hold = '0;
        texel_set_open = 1'b0;
        packets_blocked = 1'b0;
        reset_model();
      end else begin
        // A query is in flight from its acceptance until its result is taken.
        idle = expected.size() == 0;
        if (texel_set_open && tex_ready !== 1'b1) begin
          fail($sformatf("tex_ready %b before the last texel of tile set %0d was taken", tex_ready, load_set));
        end
        if (idle && !packets_blocked && qry_valid === 1'b1 && is_config(qry_data)) begin
          config_checks++;
          if (qry_ready !== 1'b1) begin
            fail($sformatf("qry_ready %b for packet %h with no query in flight", qry_ready, qry_data));
          end
        end

        if (res_valid === 1'b0 && res_data !== result_hold) begin
          fail($sformatf("res_data %h changed to %h while res_valid is low", result_hold, res_data));
        end
        if (res_valid === 1'b1) begin
          result_hold = res_data;
        end
        if (res_ready !== 1'b1) begin
          last_result_stall = cycle;
        end
        if (res_valid === 1'b1 && !offer_seen) begin
          offer_cycle = cycle;
          offer_seen = 1'b1;
        end
        if (res_valid && res_ready) begin
          offer_seen = 1'b0;
          take_result(res_data);
          last_progress_cycle = cycle;
        end
        if (qry_valid && qry_ready) begin
          take_packet(qry_data);
          packets_blocked = packet_may_wait(qry_data, idle, packets_blocked);
          packet_taken = 1'b1;
          last_progress_cycle = cycle;
        end
        if (tex_valid && tex_ready) begin
          take_texel(tex_last, tex_data);
          texel_set_open = !tex_last;
          texel_taken = 1'b1;
          last_progress_cycle = cycle;
        end
        clear_waits();
        age_writes();
      end
    end

    rst_seen3 = rst_seen2;
    rst_seen2 = rst_seen1;
    rst_seen1 = rst_n;

    if (cycle - last_progress_cycle > 6000 && (expected.size() != 0 || packet_queue.size() != 0)) begin
      fail($sformatf("no transfer for 6000 cycles: %0d results, %0d packets and %0d texels waiting, read set %0d, closed sets %0d",
                     expected.size(), packet_queue.size(), texel_queue.size(), read_set, closed_sets));
      finish_run();
    end
    if (cycle > max_cycles || error_count > 20) begin
      if (cycle > max_cycles) begin
        fail("watchdog: cycle limit reached");
      end
      finish_run();
    end
  end

  // port rules
  result_held : assert property (@(posedge clk) disable iff (!armed)
    res_valid && !res_ready && rst_seen2 |=> !rst_seen2 || (res_valid && $stable(res_data)));

  quiet_in_reset : assert property (@(posedge clk) disable iff (!armed)
    !rst_seen2 |-> !qry_ready && !tex_ready && !res_valid);

  controls_known : assert property (@(posedge clk) disable iff (!armed)
    !$isunknown({qry_ready, tex_ready, res_valid}));

  result_known : assert property (@(posedge clk) disable iff (!armed)
    res_valid |-> !$isunknown(res_data));

  // stimulus helpers
  task automatic send(logic [63:0] packet, longint not_before = 0);
    packet_queue.push_back('{data: packet, not_before: 64'(not_before)});
  endtask

  task automatic send_texel(logic last, logic [127:0] data, longint not_before = 0);
    texel_queue.push_back('{last: last, data: data, not_before: 64'(not_before)});
  endtask

  // a tile set of count texels, closed by tex_last on the last one
  task automatic stream_set(int count, longint not_before = 0);
    for (int i = 0; i < count; i++) begin
      send_texel(i == count - 1, random_texel(), i == 0 ? not_before : 0);
    end
  endtask

  task automatic send_row(int row, logic [255:0] data, bit shuffle, bit repeat_part);
    int order [8];
    for (int k = 0; k < 8; k++) begin
      order[k] = k;
    end
    if (shuffle) begin
      for (int k = 7; k > 0; k--) begin
        int other;
        int saved;
        other = random_below(k + 1);
        saved = order[k];
        order[k] = order[other];
        order[other] = saved;
      end
    end
    if (repeat_part) begin
      send(weight_packet(row, order[0], stimulus_random()));
    end
    for (int k = 0; k < 8; k++) begin
      send(weight_packet(row, order[k], data[32*order[k] +: 32]));
    end
  endtask

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int k = 0; k < 8; k++) begin
      row[32*k +: 32] = stimulus_random();
    end
    return row;
  endfunction

  function automatic logic [31:0] random_bias(bit wide);
    if (wide) begin
      return stimulus_random();
    end
    return 32'(random_range(-60000, 60000));
  endfunction

  // every row the lanes read, each bias and the shift
  task automatic send_config(int shift_low, int shift_high, bit wide_bias);
    logic [255:0] rows [SLOT_CYCLES];
    for (int r = 0; r < SLOT_CYCLES; r++) begin
      bit fresh;
      do begin
        rows[r] = random_row();
        fresh = 1'b1;
        for (int q = 0; q < r; q++) begin
          fresh &= rows[q] != rows[r];
        end
      end while (!fresh);
      send_row(r, rows[r], chance(30), chance(10));
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      send(bias_packet(0, o, random_bias(wide_bias)));
      send(bias_packet(1, o, random_bias(wide_bias)));
    end
    send(shift_packet(random_range(shift_low, shift_high)));
  endtask

  function automatic geometry_t make_geometry(int u0, int v0, int u1, int v1, int u2, int v2);
    geometry_t geometry;
    geometry.u0 = 7'(u0);
    geometry.v0 = 7'(v0);
    geometry.u1 = 7'(u1);
    geometry.v1 = 7'(v1);
    geometry.u2 = 7'(u2);
    geometry.v2 = 7'(v2);
    return geometry;
  endfunction

  function automatic geometry_t random_geometry();
    geometry_t geometry;
    do begin
      int limit;
      limit = chance(20) ? 64 : 26;
      geometry = make_geometry(random_range(2, limit), random_range(2, limit), random_range(2, limit),
                               random_range(2, limit), random_range(2, limit), random_range(2, limit));
    end while (!geometry_legal(geometry));
    return geometry;
  endfunction

  // a coordinate inside the extents of the planes that use the axis, or anywhere
  function automatic logic [11:0] random_coordinate(int extent_a, int extent_b);
    int limit;
    limit = (extent_a > extent_b ? extent_a : extent_b) * 64;
    if (limit > 4096 || chance(15)) begin
      limit = 4096;
    end
    return 12'(random_below(limit));
  endfunction

  function automatic logic [63:0] random_query(geometry_t geometry);
    return query_packet(16'(stimulus_random()),
                        random_coordinate(geometry.u0, geometry.u1),
                        random_coordinate(geometry.v0, geometry.u2),
                        random_coordinate(geometry.v1, geometry.v2));
  endfunction

  task automatic send_queries(geometry_t geometry, int count);
    for (int i = 0; i < count; i++) begin
      send(random_query(geometry));
    end
  endtask

  function automatic logic [63:0] unknown_packet();
    int kinds [10] = '{0, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    return {4'(kinds[random_below(10)]), 28'(stimulus_random()), stimulus_random()};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // until every packet is taken, every result checked and the texels queued are taken
  task automatic wait_drained();
    while (packet_queue.size() != 0 || expected.size() != 0 || texel_queue.size() != 0) begin
      @(negedge clk);
    end
    wait_cycles(20);
  endtask

  task automatic wait_closed(int sets);
    while (closed_sets < sets) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_result();
    int seen;
    seen = results_checked + results_unchecked;
    while (results_checked + results_unchecked == seen) begin
      @(negedge clk);
    end
  endtask

  // rst_n low for length rising edges. Returns after edge b + 1 with the
  // queues empty, so that not_before = cycle + 2 presents in the first
  // cycle after the reset.
  task automatic apply_reset(int length);
    $display("reset low at edges %0d to %0d", cycle + 1, cycle + length);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    packet_queue.delete();
    texel_queue.delete();
    packet_taken = 1'b0;
    texel_taken = 1'b0;
  endtask

  task automatic set_idle(int packet_pct, int texel_pct, int result_pct);
    packet_idle_pct = packet_pct;
    texel_idle_pct = texel_pct;
    result_idle_pct = result_pct;
  endtask

  // the geometry every test starts from, a 12 x 12 x 24 tile with its halo
  localparam geometry_t FULL_TILE = '{v2: 7'd25, u2: 7'd13, v1: 7'd25, u1: 7'd13, v0: 7'd13, u0: 7'd13};
  localparam geometry_t NARROW_TILE = '{v2: 7'd25, u2: 7'd13, v1: 7'd25, u1: 7'd5, v0: 7'd13, u0: 7'd5};

  // sustained rate
  task automatic test_workload();
    localparam int SETS = 4;
    localparam int PER_SET = 512;
    int texels_before;
    int texels_during;
    real interval;

    apply_reset(3);
    set_idle(0, 0, 0);
    send_config(7, 9, 1'b0);
    send(geometry_packet(FULL_TILE));
    send(geometry_packet(FULL_TILE));
    for (int s = 0; s < SETS; s++) begin
      stream_set(set_texels(FULL_TILE));
    end
    for (int s = 0; s < SETS; s++) begin
      send_queries(FULL_TILE, PER_SET);
      if (s < SETS - 1) begin
        send(tile_packet());
      end
      if (s + 2 < SETS) begin
        send(geometry_packet(FULL_TILE));
      end
    end

    wait_result();
    texels_before = texels_taken;
    wait_drained();
    texels_during = texels_taken - texels_before;
    interval = real'(last_result_cycle - first_result_cycle) / real'(results_checked - 1);
    $display("measured %0d results over cycles %0d to %0d, %0d texels taken in between",
             results_checked, first_result_cycle, last_result_cycle, texels_during);
    $display("FIGURE query_interval_cycles %0.2f", interval);
    $display("FIGURE workload_queries %0d", results_checked);
    $display("FIGURE lanes %0d", LANES);
    if (results_checked < SETS * PER_SET) begin
      fail("workload lost results");
    end
    if (interval > real'(SLOT_CYCLES)) begin
      fail($sformatf("query interval %0.2f is over %0d cycles", interval, SLOT_CYCLES));
    end
    if (texels_during == 0) begin
      fail("no tile set was loaded while queries ran");
    end
    if (latency_high != RESULT_LATENCY_MAX) begin
      fail($sformatf("sustained stream settles at a latency of %0d cycles, not %0d", latency_high, RESULT_LATENCY_MAX));
    end
  endtask

  // Queries with random gaps and res_ready high, so that results come alone,
  // on the slot grid of the one before, and queued behind it
  task automatic test_latency();
    localparam int PER_SET = 150;
    longint start;

    apply_reset(2);
    set_idle(0, 0, 0);
    send_config(7, 9, 1'b0);
    send(geometry_packet(FULL_TILE));
    send(geometry_packet(NARROW_TILE));
    stream_set(set_texels(FULL_TILE));
    stream_set(set_texels(NARROW_TILE));
    wait_drained();
    wait_closed(2);

    start = cycle;
    for (int s = 0; s < 2; s++) begin
      geometry_t geometry;
      geometry = s == 0 ? FULL_TILE : NARROW_TILE;
      for (int q = 0; q < PER_SET; q++) begin
        case (random_below(4))
          0: start += 0;
          1: start += random_range(1, 16);
          2: start += random_range(17, 48);
          default: start += random_range(49, 90);
        endcase
        send(random_query(geometry), start);
        if (chance(5)) begin
          send(unknown_packet());
        end
      end
      if (s == 0) begin
        send(tile_packet());
      end
    end
    wait_drained();
    if (latency_alone == 0 || latency_on_grid == 0 || latency_queued == 0) begin
      fail($sformatf("latency cases not all reached: %0d alone, %0d on the slot grid, %0d queued",
                     latency_alone, latency_on_grid, latency_queued));
    end
  endtask

  // random traffic on every stream
  task automatic test_random();
    localparam int SETS = 8;
    geometry_t plan [SETS];
    bit        written [2][4][BANK_WORDS];

    apply_reset(random_range(1, 4));
    set_idle(random_below(60), random_below(60), random_below(70));
    send_config(chance(80) ? 6 : 0, chance(80) ? 10 : 31, chance(30));
    foreach (written[b, k, w]) begin
      written[b][k][w] = 1'b0;
    end

    // sets, each full, short or overlong; a set may end short only where
    // the buffer already holds every texel of its geometry
    for (int s = 0; s < SETS; s++) begin
      int total;
      int count;
      bit covered;
      plan[s] = chance(25) ? (chance(50) ? FULL_TILE : NARROW_TILE) : random_geometry();
      total = set_texels(plan[s]);
      covered = 1'b1;
      for (int i = 0; i < total; i++) begin
        corner_t place;
        place = stream_place(plan[s], i);
        covered &= written[s % 2][place.bank][place.word];
      end
      count = total;
      if (covered && chance(40)) begin
        count = random_range(1, total - 1);
      end else if (chance(25)) begin
        count = total + random_range(1, 20);
      end
      for (int i = 0; i < count && i < total; i++) begin
        corner_t place;
        place = stream_place(plan[s], i);
        written[s % 2][place.bank][place.word] = 1'b1;
      end
      stream_set(count);
    end

    send(geometry_packet(plan[0]));
    send(geometry_packet(plan[1]));
    for (int s = 0; s < SETS; s++) begin
      int count;
      count = chance(15) ? 0 : random_range(1, 40);
      for (int q = 0; q < count; q++) begin
        send(random_query(plan[s]));
        if (chance(5)) begin
          send(unknown_packet());
        end
        if (chance(3)) begin
          send(bias_packet(random_below(2), random_below(16), random_bias(chance(20))));
        end
        if (chance(2)) begin
          send(shift_packet(random_range(4, 12)));
        end
        if (chance(2)) begin
          send_row(random_below(SLOT_CYCLES), random_row(), chance(50), chance(30));
        end
      end
      if (s < SETS - 1) begin
        send(tile_packet());
      end
      if (s + 2 < SETS) begin
        send(geometry_packet(plan[s + 2]));
      end
    end

    while (packet_queue.size() != 0 || expected.size() != 0 || texel_queue.size() != 0) begin
      wait_cycles(400);
      set_idle(random_below(70), random_below(70), random_below(80));
    end
    wait_cycles(20);
  endtask

  // WEIGHT, BIAS and SHIFT between queries
  task automatic test_config();
    logic [255:0] row;
    int checks_before;
    int config_count;

    apply_reset(2);
    set_idle(0, 0, 20);
    send_config(7, 9, 1'b0);
    send(geometry_packet(FULL_TILE));
    send(geometry_packet(FULL_TILE));
    stream_set(set_texels(FULL_TILE));
    stream_set(set_texels(FULL_TILE));

    send_queries(FULL_TILE, 12);
    for (int o = 0; o < OUTPUTS; o += 3) begin
      send(bias_packet(0, o, random_bias(1'b0)));
      send(bias_packet(1, 15 - o, random_bias(1'b0)));
    end
    send_queries(FULL_TILE, 12);
    send(shift_packet(5));
    send_queries(FULL_TILE, 12);
    send(shift_packet(11));
    send(query_packet(16'h5A5A, 12'h100, 12'h180, 12'h300));

    // a full row in reverse part order, right behind a query
    row = random_row();
    for (int k = 7; k >= 0; k--) begin
      send(weight_packet(3, k, row[32*k +: 32]));
    end
    send_queries(FULL_TILE, 12);

    // a row split by queries, with one part sent twice; only the last part writes it
    row = random_row();
    send(weight_packet(9, 5, row[32*5 +: 32]));
    send(weight_packet(9, 0, row[31:0]));
    send(weight_packet(9, 2, stimulus_random()));
    send(weight_packet(9, 1, row[63:32]));
    send_queries(FULL_TILE, 8);
    send(weight_packet(9, 2, row[95:64]));
    send(weight_packet(9, 3, row[127:96]));
    send(weight_packet(9, 6, row[32*6 +: 32]));
    send(weight_packet(9, 5, row[32*5 +: 32]));
    send_queries(FULL_TILE, 8);
    send(weight_packet(9, 4, row[32*4 +: 32]));
    send(query_packet(16'hA5A5, 12'h2C0, 12'h040, 12'h5FF));
    send(weight_packet(9, 7, row[32*7 +: 32]));
    send_queries(FULL_TILE, 12);

    // rows past the slot are never read
    send_row(40, random_row(), 1'b1, 1'b0);
    send_row(63, random_row(), 1'b0, 1'b0);
    send_queries(FULL_TILE, 8);

    // every row again, each shuffled, with layer two biases last
    for (int r = 0; r < SLOT_CYCLES; r++) begin
      send_row(r, random_row(), 1'b1, chance(50));
      send(query_packet(16'(r), 12'(random_below(832)), 12'(random_below(832)), 12'(random_below(1600))));
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      send(bias_packet(1, o, random_bias(1'b1)));
    end
    send_queries(FULL_TILE, 12);

    // the same on the second tile set, with results held back
    send(tile_packet());
    send_queries(FULL_TILE, 10);
    send(bias_packet(0, 7, 32'h7FFF_FFF0));
    send(shift_packet(0));
    send_queries(FULL_TILE, 10);
    send(shift_packet(31));
    send_queries(FULL_TILE, 10);
    send(shift_packet(8));
    send(bias_packet(0, 7, 32'h0000_0100));
    send_queries(FULL_TILE, 10);
    set_idle(0, 0, 85);
    wait_drained();

    // With every result returned, a whole configuration back to back must be
    // taken at one packet a cycle.
    set_idle(0, 0, 0);
    checks_before = config_checks;
    send_config(4, 12, 1'b1);
    config_count = packet_queue.size();
    send_queries(FULL_TILE, 12);
    wait_drained();
    if (config_checks - checks_before != config_count) begin
      fail($sformatf("%0d of %0d configuration packets were offered with no query in flight",
                     config_checks - checks_before, config_count));
    end
  endtask

  // TILE against the loader and the reads in flight
  task automatic test_tiles();
    int        set_count;
    int        current;
    geometry_t plan [16];
    int        sizes [4] = '{3, 6, 10, 24};

    foreach (plan[s]) begin
      plan[s] = s % 2 == 0 ? FULL_TILE : make_geometry(9, 9, 9, 17, 9, 17);
    end
    apply_reset(3);
    set_idle(0, 0, 0);
    send_config(7, 9, 1'b0);
    send(geometry_packet(plan[0]));
    send(geometry_packet(plan[1]));
    stream_set(set_texels(plan[0]));
    stream_set(set_texels(plan[1]));
    set_count = 2;
    current = 0;

    // TILE right behind a few queries, results held back for 1,000 cycles
    // while the next set waits for the buffer that they read
    for (int n = 0; n < 4; n++) begin
      result_manual = 1'b1;
      res_ready = 1'b0;
      texel_idle_pct = 30;
      stream_set(set_texels(plan[set_count]));
      set_count++;
      send_queries(plan[current], sizes[n]);
      send(tile_packet());
      current++;
      send(geometry_packet(plan[current + 1]));
      send_queries(plan[current], 5);
      wait_cycles(1000);
      result_manual = 1'b0;
      wait_drained();
    end

    // two TILE packets with only the next GEOMETRY between them
    texel_idle_pct = 0;
    send_queries(plan[current], 5);
    send(tile_packet());
    current++;
    send(geometry_packet(plan[current + 1]));
    send(tile_packet());
    current++;
    stream_set(set_texels(plan[set_count]));
    set_count++;
    send_queries(plan[current], 12);
    wait_drained();

    // two TILE packets back to back, both geometries sent ahead
    send(geometry_packet(plan[current + 1]));
    send(geometry_packet(plan[current + 2]));
    send(tile_packet());
    send(tile_packet());
    current += 2;
    send(geometry_packet(plan[current + 1]));
    stream_set(set_texels(plan[set_count]));
    stream_set(set_texels(plan[set_count + 1]));
    set_count += 2;
    send_queries(plan[current], 12);
    wait_drained();

    // sets without queries whose texels come late, behind three TILE packets
    for (int k = 0; k < 3; k++) begin
      send(tile_packet());
      current++;
      send(geometry_packet(plan[current + 1]));
    end
    for (int k = 0; k < 3; k++) begin
      stream_set(set_texels(plan[set_count]), k == 0 ? cycle + 300 : 0);
      set_count++;
    end
    send_queries(plan[current], 16);
    wait_drained();
  endtask

  // GEOMETRY timed against the texel stream
  task automatic test_geometry();
    int leads [6] = '{0, 2, 200, 2, 0, 200};
    geometry_t plan [8];

    foreach (plan[s]) begin
      plan[s] = s % 2 == 0 ? FULL_TILE : NARROW_TILE;
    end
    apply_reset(2);
    set_idle(0, 0, 0);
    send_config(7, 9, 1'b0);

    // the first two sets open the run, each led by its texels
    for (int s = 0; s < 2; s++) begin
      longint start;
      start = cycle + 4;
      stream_set(set_texels(plan[s]), start);
      send(geometry_packet(plan[s]), start + leads[s]);
      wait_closed(s + 1);
    end

    // each later set: short, overlong or exact, led by 0, 2 or 200 cycles
    for (int s = 0; s < 6; s++) begin
      longint start;
      int count;
      send_queries(plan[s], 20);
      send(tile_packet());
      wait_drained();
      if (s + 2 < 8) begin
        case (s % 3)
          0: count = set_texels(plan[s + 2]) * 3 / 5;
          1: count = set_texels(plan[s + 2]) + 9;
          default: count = set_texels(plan[s + 2]);
        endcase
        if (s == 4) begin
          count = 1;
        end
        start = cycle + 4;
        stream_set(count, start);
        send(geometry_packet(plan[s + 2]), start + leads[s]);
        wait_closed(s + 3);
      end
    end
    send_queries(plan[6], 30);
    wait_drained();
  endtask

  // edge coordinates, shared words and unknown packets
  task automatic test_coords();
    geometry_t plan [4];
    int offsets [4] = '{0, 1, 32, 63};

    plan[0] = FULL_TILE;
    plan[1] = make_geometry(64, 8, 64, 2, 2, 64);
    plan[2] = make_geometry(2, 2, 2, 2, 2, 2);
    plan[3] = make_geometry(7, 30, 17, 3, 30, 11);
    apply_reset(3);
    set_idle(0, 0, 10);
    send_config(7, 9, 1'b0);
    send(geometry_packet(plan[0]));
    send(geometry_packet(plan[1]));
    for (int s = 0; s < 4; s++) begin
      stream_set(set_texels(plan[s]));
    end

    for (int s = 0; s < 4; s++) begin
      geometry_t geometry;
      logic [63:0] base;
      geometry = plan[s];

      // each axis at the last texel of every plane that uses it
      for (int axis = 0; axis < 3; axis++) begin
        for (int e = 0; e < 2; e++) begin
          int size;
          case (axis * 2 + e)
            0: size = geometry.u0;
            1: size = geometry.u1;
            2: size = geometry.v0;
            3: size = geometry.u2;
            4: size = geometry.v1;
            default: size = geometry.v2;
          endcase
          for (int f = 0; f < 5; f++) begin
            logic [63:0] packet;
            logic [11:0] value;
            value = f == 4 ? 12'hFFF : 12'((size - 1) * 64 + offsets[f]);
            packet = random_query(geometry);
            packet[12*axis +: 12] = value;
            send(packet);
          end
          if (chance(50)) begin
            send(unknown_packet());
          end
        end
      end
      send(query_packet(16'hFFFF, 12'hFFF, 12'hFFF, 12'hFFF));
      send(query_packet(16'h0000, 12'h000, 12'h000, 12'h000));

      // one point many times, then points a fraction or a texel apart
      base = random_query(geometry);
      for (int q = 0; q < 12; q++) begin
        base[51:36] = 16'(q);
        send(base);
      end
      send(unknown_packet());
      for (int q = 0; q < 24; q++) begin
        logic [63:0] packet;
        int steps [6] = '{1, -1, 64, -64, 128, 3};
        packet = base;
        packet[51:36] = 16'(100 + q);
        for (int axis = 0; axis < 3; axis++) begin
          if (chance(60)) begin
            packet[12*axis +: 12] = 12'(int'(base[12*axis +: 12]) + steps[random_below(6)]);
          end
        end
        send(packet);
        if (chance(20)) begin
          send(unknown_packet());
        end
      end

      if (s < 3) begin
        send(tile_packet());
      end
      if (s + 2 < 4) begin
        send(geometry_packet(plan[s + 2]));
      end
    end
    wait_drained();
  endtask

  // result stalls of 1 to 3 cycles at every offset of a slot
  task automatic test_stalls();
    apply_reset(3);
    set_idle(0, 0, 0);
    send_config(7, 9, 1'b0);
    send(geometry_packet(FULL_TILE));
    stream_set(set_texels(FULL_TILE));
    send_queries(FULL_TILE, 420);
    result_manual = 1'b1;
    res_ready = 1'b1;

    // free running: the stall falls at a fixed offset after a result
    for (int length = 1; length <= 3; length++) begin
      for (int offset = 0; offset < SLOT_CYCLES; offset++) begin
        wait_result();
        wait_cycles(offset);
        res_ready = 1'b0;
        wait_cycles(length);
        res_ready = 1'b1;
      end
    end

    // backed up: one result taken every slot, with the pulse held back by
    // length cycles at each offset of the frame
    res_ready = 1'b0;
    wait_cycles(80);
    for (int length = 1; length <= 3; length++) begin
      for (int offset = 0; offset < SLOT_CYCLES; offset++) begin
        for (int frame = 0; frame < 2; frame++) begin
          wait_cycles(SLOT_CYCLES - 1 + (frame == 1 ? length : 0));
          res_ready = 1'b1;
          wait_cycles(1);
          res_ready = 1'b0;
        end
        wait_cycles(offset);
      end
    end
    res_ready = 1'b1;
    result_manual = 1'b0;
    wait_drained();
  endtask

  // resets in traffic, at the minimum length and with accesses right after
  task automatic test_reset();
    logic [255:0] row;
    longint first;

    // one cycle of reset from the random start, then packets and texels at once
    apply_reset(1);
    first = cycle + 2;
    send(geometry_packet(FULL_TILE), first);
    send_texel(1'b0, random_texel(), first);
    stream_set(set_texels(FULL_TILE) - 1);
    set_idle(0, 0, 0);
    send_config(7, 9, 1'b0);
    send(geometry_packet(NARROW_TILE));
    stream_set(set_texels(NARROW_TILE));
    send_queries(FULL_TILE, 20);
    send(tile_packet());
    send(geometry_packet(FULL_TILE));
    send_queries(NARROW_TILE, 10);
    wait_drained();

    // Resets of 1 to 4 cycles at random points of busy traffic. Biases and
    // the shift return to zero and weights stay. Each round starts in the
    // first cycle after the last reset with a GEOMETRY, a texel and at times
    // a BIAS.
    apply_reset(2);
    for (int n = 0; n < 7; n++) begin
      first = cycle + 2;
      set_idle(random_below(30), random_below(30), random_below(60));
      if (n % 2 == 1) begin
        send(bias_packet(1, n, 32'hFFFF_0000), first);
        send(shift_packet(random_range(6, 10)));
      end
      send(geometry_packet(FULL_TILE), first);
      send(geometry_packet(NARROW_TILE));
      send_texel(1'b0, random_texel(), first);
      stream_set(set_texels(FULL_TILE) - 1);
      stream_set(set_texels(NARROW_TILE));
      send_queries(FULL_TILE, 25);
      send(tile_packet());
      send(geometry_packet(FULL_TILE));
      send_queries(NARROW_TILE, 25);
      stream_set(set_texels(FULL_TILE));
      if (n == 6) begin
        wait_drained();
      end else begin
        wait_cycles(random_range(300, 1500));
        if (n == 3) begin
          result_manual = 1'b1;
          res_ready = 1'b1;
        end
        apply_reset(n == 1 ? 1 : random_range(1, 4));
        result_manual = 1'b0;
      end
    end

    // the tile memory keeps its words: a short set after a reset reads the
    // rest of the set loaded before it
    set_idle(0, 0, 0);
    wait_cycles(40);
    apply_reset(2);
    send(geometry_packet(FULL_TILE), cycle + 2);
    stream_set(set_texels(FULL_TILE) / 3, cycle + 2);
    send_queries(FULL_TILE, 20);
    wait_drained();

    // staging flags are cleared: four parts before the reset and four after
    // leave the row alone until the first four come again
    row = random_row();
    for (int k = 0; k < 4; k++) begin
      send(weight_packet(5, k, stimulus_random()));
    end
    wait_cycles(40);
    apply_reset(3);
    send(geometry_packet(FULL_TILE), cycle + 2);
    stream_set(set_texels(FULL_TILE));
    for (int k = 4; k < 8; k++) begin
      send(weight_packet(5, k, row[32*k +: 32]));
    end
    send_queries(FULL_TILE, 10);
    for (int k = 0; k < 4; k++) begin
      send(weight_packet(5, k, row[32*k +: 32]));
    end
    send_queries(FULL_TILE, 10);
    wait_drained();
  endtask

  // With every weight row zero, each logit is its layer-two bias, so a BIAS
  // packet sets a logit directly. Only the biases that change are sent.
  logic [OUTPUTS-1:0][31:0] logit_plan;

  task automatic send_logits(logic [OUTPUTS-1:0][31:0] logits);
    for (int o = 0; o < OUTPUTS; o++) begin
      if (logits[o] != logit_plan[o]) begin
        send(bias_packet(1, o, logits[o]));
      end
    end
    logit_plan = logits;
    send(random_query(FULL_TILE));
  endtask

  function automatic logic [31:0] bits_above(int position, int style);
    logic [31:0] mask;
    mask = position == 31 ? 32'h0 : 32'hFFFF_FFFF << (position + 1);
    case (style)
      0: return 32'h0;
      1: return mask;
      default: return stimulus_random() & mask;
    endcase
  endfunction

  // two classes that meet first at the node of the given level and index,
  // the lower one on the incumbent side
  task automatic send_node_pair(int level, int node, logic [31:0] candidate, logic [31:0] incumbent);
    logic [OUTPUTS-1:0][31:0] logits;
    int span;
    int lower;
    int upper;
    logic [31:0] floor_value;

    span = 1 << (level - 1);
    lower = node * 2 * span + random_below(span);
    upper = node * 2 * span + span + random_below(span);

    // the others lose: the most negative logit, or a random one below both
    floor_value = $signed(candidate) < $signed(incumbent) ? candidate : incumbent;
    for (int o = 0; o < OUTPUTS; o++) begin
      logits[o] = 32'h8000_0000;
      if (floor_value != 32'h8000_0000 && chance(25)) begin
        logits[o] = floor_value - 32'd1 - (stimulus_random() % (32'd1 << random_below(31)));
        if ($signed(logits[o]) >= $signed(floor_value)) begin
          logits[o] = 32'h8000_0000;
        end
      end
    end
    logits[lower] = incumbent;
    logits[upper] = candidate;
    send_logits(logits);
  endtask

  // every compare node at every bit position
  task automatic test_argmax();
    logic [31:0] extremes [6] = '{32'h7FFF_FFFF, 32'h8000_0000, 32'h0000_0000, 32'hFFFF_FFFF,
                                  32'h0000_0001, 32'h8000_0001};
    int vector_count;

    apply_reset(2);
    set_idle(0, 0, 0);
    for (int r = 0; r < SLOT_CYCLES; r++) begin
      send_row(r, '0, chance(30), 1'b0);
    end
    send(geometry_packet(FULL_TILE));
    stream_set(set_texels(FULL_TILE));
    logit_plan = '0;

    // Node n counts the 15 nodes level by level: 8 pairs, 4 quads, 2 halves
    // and the final compare. Each node and position gets four pairs with
    // equal bits above the position: one more than a run of ones below it,
    // either way round, and a single bit apart over random bits. Then each
    // node gets every pair of extremes, ties included.
    vector_count = 15 * 32 * 4 + 15 * 36;
    for (int index = 0; index < vector_count; index++) begin
      int node;
      int level;
      int first_node;
      logic [31:0] high;
      logic [31:0] step;
      logic [31:0] low_ones;
      logic [31:0] other;
      logic [31:0] candidate;
      logic [31:0] incumbent;
      int position;
      int pattern;

      if (index < 15 * 32 * 4) begin
        node = index / 128;
        position = (index / 4) % 32;
        pattern = index % 4;
        high = bits_above(position, random_below(3));
        step = 32'd1 << position;
        low_ones = step - 32'd1;
        other = stimulus_random();
        case (pattern)
          0: begin
            candidate = high | step;
            incumbent = high | low_ones;
          end
          1: begin
            candidate = high | low_ones;
            incumbent = high | step;
          end
          2: begin
            candidate = other | step;
            incumbent = other & ~step;
          end
          default: begin
            candidate = other & ~step;
            incumbent = other | step;
          end
        endcase
      end else begin
        node = (index - 15 * 32 * 4) / 36;
        candidate = extremes[((index - 15 * 32 * 4) % 36) / 6];
        incumbent = extremes[(index - 15 * 32 * 4) % 6];
      end

      level = node < 8 ? 1 : node < 12 ? 2 : node < 14 ? 3 : 4;
      first_node = level == 1 ? 0 : level == 2 ? 8 : level == 3 ? 12 : 14;
      send_node_pair(level, node - first_node, candidate, incumbent);
    end

    // all equal, then random sets
    for (int v = 0; v < 66; v++) begin
      logic [OUTPUTS-1:0][31:0] logits;
      for (int o = 0; o < OUTPUTS; o++) begin
        case (v)
          0: logits[o] = 32'h1234_5678;
          1: logits[o] = 32'h8000_0000;
          default: logits[o] = chance(30) ? logit_plan[o] : stimulus_random();
        endcase
      end
      send_logits(logits);
    end
    wait_drained();
  endtask

  // packets, texels and results from the reference model's vector files
  task automatic test_vectors();
    string names [4] = '{"tests/cases/vectors_count.hex", "tests/cases/vectors_qry.hex",
                         "tests/cases/vectors_tex.hex", "tests/cases/vectors_res.hex"};
    foreach (names[i]) begin
      int handle;
      handle = $fopen(names[i], "r");
      if (handle == 0) begin
        fail($sformatf("cannot read %s", names[i]));
        return;
      end
      $fclose(handle);
    end
    $readmemh(names[0], vector_counts);
    if (vector_counts[0] == 0 || vector_counts[1] == 0 || vector_counts[2] == 0
        || vector_counts[0] > 65536 || vector_counts[1] > 65536 || vector_counts[2] > 65536) begin
      fail($sformatf("vector counts %0d %0d %0d are empty or larger than the bench holds",
                     vector_counts[0], vector_counts[1], vector_counts[2]));
      return;
    end
    $readmemh(names[1], vector_packets, 0, int'(vector_counts[0]) - 1);
    $readmemh(names[2], vector_texels, 0, int'(vector_counts[1]) - 1);
    $readmemh(names[3], vector_results, 0, int'(vector_counts[2]) - 1);
    $display("vectors: %0d packets, %0d texels, %0d results", vector_counts[0], vector_counts[1], vector_counts[2]);

    apply_reset(3);
    set_idle(0, 0, 0);
    vectors_active = 1'b1;
    vector_index = 0;
    for (int i = 0; i < int'(vector_counts[0]); i++) begin
      send(vector_packets[i]);
    end
    for (int i = 0; i < int'(vector_counts[1]); i++) begin
      send_texel(vector_texels[i][128], vector_texels[i][127:0]);
    end
    wait_drained();
    if (vector_index != int'(vector_counts[2])) begin
      fail($sformatf("%0d results against %0d in the reference vectors", vector_index, vector_counts[2]));
    end
  endtask

  task automatic finish_run();
    $display("%s: %0d results checked, %0d unchecked, %0d texels, %0d cycles",
             test_name, results_checked, results_unchecked, texels_taken, cycle);
    $display("latency: %0d results timed (%0d alone, %0d on the slot grid, %0d queued), %0d to %0d cycles",
             latency_timed, latency_alone, latency_on_grid, latency_queued, latency_low, latency_high);
    if (error_count == 0 && results_checked + results_unchecked > 0) begin
      $display("BENCH PASS");
    end else begin
      if (error_count == 0) begin
        $display("ERROR %s: no result was checked", test_name);
      end
      $error("BENCH FAIL %s with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    timing_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 32);
    stimulus_state = xorshift(stimulus_state);
    timing_state = xorshift(timing_state);

    cycle = 0;
    max_cycles = 400000;
    error_count = 0;
    armed = 1'b0;
    rst_n = 1'b0;
    rst_seen1 = 1'b1;
    rst_seen2 = 1'b1;
    rst_seen3 = 1'b1;
    result_hold = '0;
    texel_set_open = 1'b0;
    packets_blocked = 1'b0;
    config_checks = 0;
    offer_cycle = 0;
    offer_seen = 1'b0;
    last_offer = 0;
    last_offer_valid = 1'b0;
    last_result_stall = 0;
    wait_for_set = -1;
    wait_for_start = -1;
    config_results_left = 0;
    front_clear_cycle = 0;
    qry_valid = 1'b0;
    qry_data = '0;
    tex_valid = 1'b0;
    tex_data = '0;
    tex_last = 1'b0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    packet_taken = 1'b0;
    texel_taken = 1'b0;
    result_manual = 1'b0;
    set_idle(0, 0, 0);
    foreach (tile_known[b, k, w]) begin
      tile_known[b][k][w] = 1'b0;
    end
    foreach (row_known[r]) begin
      row_known[r] = 1'b0;
    end
    staging_flags = '0;
    bias1 = '0;
    bias2 = '0;
    shift = '0;
    load_set = 0;
    load_count = 0;
    closed_sets = 0;
    read_set = 0;
    results_checked = 0;
    results_unchecked = 0;
    texels_taken = 0;
    first_result_cycle = -1;
    last_result_cycle = -1;
    last_progress_cycle = 0;
    vectors_active = 1'b0;
    vector_index = 0;
    vector_counts[0] = 0;
    vector_counts[1] = 0;
    vector_counts[2] = 0;

    $display("test %s seed %0d period %0.3f ns lanes %0d", test_name, seed, period_ns, LANES);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random", "backpressure": test_random();
      "config": test_config();
      "tiles": test_tiles();
      "geometry": test_geometry();
      "coords": test_coords();
      "stalls": test_stalls();
      "reset": test_reset();
      "argmax": test_argmax();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

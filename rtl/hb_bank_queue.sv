// One bank's queue of the gather window, one entry for each window slot. When an
// entry is allocated it is compared with every pending entry, and the same-word
// bits of both are written, so the grant each cycle only picks the oldest pending
// entry and retires it with its same-word row. The word returns one cycle after
// the grant and is captured into every entry that the grant retired.
module hb_bank_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         alloc,
  input  logic [1:0]   alloc_slot,
  input  logic         alloc_buf,
  input  logic [7:0]   alloc_word,
  input  logic [12:0]  alloc_weight,
  input  logic [3:0]   slot_buf,
  input  logic [1:0]   oldest_slot,

  output logic         rd_en,
  output logic         rd_buf,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data0,
  input  logic [127:0] rd_data1,

  output logic         read_have,
  output logic [127:0] read_texel,
  output logic [12:0]  read_weight,
  output logic [3:0]   pending_slots
);

  logic [3:0]         pending;
  logic [3:0]         have;
  logic [3:0][3:0]    same_word;
  logic [3:0][7:0]    entry_word;
  logic [3:0][12:0]   entry_weight;
  logic [3:0][127:0]  entry_texel;

  assign pending_slots = pending;

  // oldest pending entry
  logic [3:0] grant;
  logic [1:0] slot;

  always_comb begin
    grant = '0;
    slot = '0;
    for (int step = 3; step >= 0; step--) begin
      slot = oldest_slot + 2'(step);
      if (pending[slot]) begin
        grant = 4'b0001 << slot;
      end
    end
  end

  // retire and read
  logic [3:0] retire;
  logic [3:0] served;

  always_comb begin
    served = grant;
    rd_buf = 1'b0;
    rd_addr = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (grant[entry]) begin
        served = served | same_word[entry];
        rd_buf = rd_buf | slot_buf[entry];
        rd_addr = rd_addr | entry_word[entry];
      end
    end
  end

  assign retire = pending & served;
  assign rd_en = |pending;

  // pending and same-word state
  logic [3:0] alloc_onehot;
  logic [3:0] alloc_match;

  assign alloc_onehot = alloc ? 4'b0001 << alloc_slot : 4'b0000;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      alloc_match[entry] = pending[entry]
        && slot_buf[entry] == alloc_buf
        && entry_word[entry] == alloc_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      same_word <= '0;
    end else begin
      pending <= (pending & ~retire) | alloc_onehot;
      for (int entry = 0; entry < 4; entry++) begin
        if (alloc_onehot[entry]) begin
          same_word[entry] <= alloc_match & ~alloc_onehot;
        end else if (alloc) begin
          same_word[entry][alloc_slot] <= alloc_match[entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (alloc_onehot[entry]) begin
        entry_word[entry] <= alloc_word;
        entry_weight[entry] <= alloc_weight;
      end
    end
  end

  // word capture
  logic [3:0] capture;
  logic       capture_buf;
  logic [127:0] returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= retire;
    end
  end

  always_ff @(posedge clk) begin
    capture_buf <= rd_buf;
  end

  assign returned = capture_buf ? rd_data1 : rd_data0;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (capture[entry]) begin
        entry_texel[entry] <= returned;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have <= '0;
    end else begin
      have <= (have & ~alloc_onehot) | capture;
    end
  end

  // oldest entry to the corner stream
  assign read_have = have[oldest_slot];
  assign read_texel = entry_texel[oldest_slot];
  assign read_weight = entry_weight[oldest_slot];

  // invariants
  // Checks need the reset high at the last three edges, because the clearing
  // edge still samples the state from before the clear. The history reads low
  // or unknown before the third edge, which keeps a random start quiet when
  // rst_n is low from the first edge.
  a_alloc_idle: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && alloc |-> !pending[alloc_slot] && !capture[alloc_slot]);
  a_capture_once: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) |-> (capture & have) == 4'b0000);
  a_pending_no_word: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) |-> (pending & (have | capture)) == 4'b0000);
  a_grant_single: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) |-> $onehot0(grant) && (rd_en == (grant != 4'b0000)));

  // Each bank grants every cycle and the corner unit enters one plane a
  // cycle, so an entry should never wait behind another. The same-word merge
  // therefore never fires, and this check catches the first cycle in which
  // it could.
  a_single_pending: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) |-> $onehot0(pending));

  for (genvar row = 0; row < 4; row++) begin : g_same_row
    for (genvar column = 0; column < 4; column++) begin : g_same_column
      if (row != column) begin : g_pair
        a_same_word_exact: assert property (@(posedge clk) disable iff (!rst_n)
          rst_n && $past(rst_n) && $past(rst_n, 2) && pending[row] && pending[column] |->
            same_word[row][column] == same_word[column][row]
            && same_word[row][column] == (slot_buf[row] == slot_buf[column]
                                          && entry_word[row] == entry_word[column]));
      end
    end
  end

endmodule

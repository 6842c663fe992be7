# Reference model checks

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import hornbill_occ_model as occ  # noqa: E402

FULL_SET = ((13, 13), (13, 25), (13, 25))
SMALL_SET = ((2, 2), (2, 2), (2, 2))


def texel(*values):
    data = 0
    for index, value in enumerate(values):
        data |= (value & 0xFF) << (8 * index)
    return data


def random_texel(generator, span=128):
    return texel(*[generator.randrange(-span, span) for _ in range(16)])


def set_texels(generator, count, extra=0):
    texels = [(random_texel(generator), False) for _ in range(count + extra)]
    texels[-1] = (texels[-1][0], True)
    return texels


def configuration(generator, shift=7):
    packets = []
    for row in range(occ.WEIGHT_ROWS):
        for part, data in enumerate(occ.row_parts(generator.getrandbits(256))):
            packets.append(occ.weight_packet(row, part, data))
    for layer in (0, 1):
        for output in range(16):
            packets.append(occ.bias_packet(layer, output, generator.randrange(-5000, 5000)))
    packets.append(occ.shift_packet(shift))
    return packets


def identity(size=16):
    return [[1 if output == source else 0 for source in range(size)] for output in range(size)]


# rounding and saturation

@pytest.mark.parametrize("total, expected", [
    (6144, 2), (10240, 2), (-6144, -2), (-10240, -2), (2048, 0), (6143, 1), (6145, 2),
])
def test_blend_rounding(total, expected):
    assert occ.sat8(occ.rne(total, 12)) == expected


def test_blend_worked_example():
    # one corner of weight 2048 on texel value 3 gives S = 6144
    assert occ.blend([(2048, texel(3, -3, 5))])[:3] == [2, -2, 2]


def test_blend_saturates():
    low = [(4096, texel(*[-128] * 16))] * 3
    high = [(4096, texel(*[127] * 16))] * 3
    assert occ.blend(low) == [-128] * 16
    assert occ.blend(high) == [127] * 16


# corners and clamp

def test_corner_weights_exact():
    # x = 0x0A0 is 2.5 texels, y = 0x041 is 1 + 1/64
    assert occ.corners(0x0A0, 0x041, 13, 13) == [
        (2, 1, 32 * 63), (3, 1, 32 * 63), (2, 2, 32 * 1), (3, 2, 32 * 1)]


@pytest.mark.parametrize("extent", [2, 5, 13, 25, 64])
@pytest.mark.parametrize("fraction", [0, 1, 32, 63])
def test_corner_clamp_at_edge(extent, fraction):
    coordinate = (extent - 1) * 64 + fraction
    for a, b, u_extent, v_extent in ((coordinate, 0, extent, 2), (0, coordinate, 2, extent)):
        weights = {(u, v): weight for u, v, weight in occ.corners(a, b, u_extent, v_extent)}
        assert len(weights) == 4
        if a == coordinate:
            assert weights[(extent - 1, 0)] == 4096
            assert weights[(extent - 2, 0)] == 0
        else:
            assert weights[(0, extent - 1)] == 4096
            assert weights[(0, extent - 2)] == 0


@pytest.mark.parametrize("extent", [2, 13, 64])
def test_corner_clamp_largest_coordinate(extent):
    u_values = {u for u, _, _ in occ.corners(0xFFF, 0, extent, 2)}
    assert u_values == {extent - 2, extent - 1}
    assert occ.clamp_axis(0xFFF, extent) == (extent - 2, 64)


def test_no_clamp_below_edge():
    assert occ.clamp_axis((13 - 2) * 64 + 63, 13) == (11, 63)


# layer one and layer two

def test_shift_zero_takes_sum_unchanged():
    feature = [3, -4, 100, 5] + [0] * 12
    bias1 = [0, 0, 0, 200] + [0] * 12
    logits = occ.mlp(feature, identity(), identity(), bias1, [0] * 16, 0)
    assert logits[:4] == [3, 0, 100, 127]


@pytest.mark.parametrize("total, expected", [(3, 2), (5, 2), (7, 4), (1, 0), (-3, 0), (255, 127)])
def test_shift_one_rounds_half_to_even(total, expected):
    feature = [1] + [0] * 15
    bias1 = [total - 1] + [0] * 15
    logits = occ.mlp(feature, identity(), identity(), bias1, [0] * 16, 1)
    assert logits[0] == expected


def test_layer_two_wraps():
    feature = [1] + [0] * 15
    bias2 = [2**31 - 1] + [0] * 15
    logits = occ.mlp(feature, identity(), identity(), [0] * 16, bias2, 0)
    assert logits[0] == -2**31


def test_layer_one_wraps_before_relu():
    feature = [1] + [0] * 15
    bias1 = [2**31 - 1] + [0] * 15
    logits = occ.mlp(feature, identity(), identity(), bias1, [0] * 16, 0)
    assert logits[0] == 0


# argmax and result

def test_argmax_ties_to_lowest():
    assert occ.argmax([5] * 16) == (0, 5)
    logits = [-(2**31)] * 16
    logits[9] = 0
    logits[12] = 0
    assert occ.argmax(logits) == (9, 0)
    assert occ.argmax([-7] * 15 + [-6]) == (15, -6)


def test_result_packing():
    assert occ.pack_result(0xBEEF, 9, -2) == 0xBEEF_0009_FFFF_FFFE


# weight rows

def test_weight_row_shuffled_with_repeated_part():
    model = occ.HornbillModel([])
    order = [5, 2, 7, 2, 0, 6, 1, 3]
    for position, part in enumerate(order):
        model.push(occ.weight_packet(9, part, 0x1000 * position + part))
    assert model.rows[9] is None
    assert model.rows[4] is None

    # the completing packet names the row
    model.push(occ.weight_packet(4, 4, 0xCAFE))
    expected = {5: 0x0005, 2: 0x3002, 7: 0x2007, 0: 0x4000, 6: 0x5006, 1: 0x6001, 3: 0x7003, 4: 0xCAFE}
    assert occ.row_parts(model.rows[4]) == [expected[part] for part in range(8)]
    assert model.rows[9] is None
    assert model.flags == 0

    # flags start again after the write
    for part in range(7):
        model.push(occ.weight_packet(4, part, 0))
    assert occ.row_parts(model.rows[4])[0] == 0x4000


def test_row_layout_at_32_lanes():
    generator = random.Random(3)
    layer1 = [[generator.randrange(-128, 128) for _ in range(16)] for _ in range(16)]
    layer2 = [[generator.randrange(-128, 128) for _ in range(16)] for _ in range(16)]
    rows = [None] * 64
    for row in range(16):
        values = [layer1[output][row] for output in range(16)]
        values += [layer2[output][(row - 2) % 16] for output in range(16)]
        rows[row] = sum((value & 0xFF) << (8 * index) for index, value in enumerate(values))
    assert occ.decode_rows(rows, 32) == (layer1, layer2)


def test_row_layout_at_24_lanes_reads_22_rows():
    rows = [0] * 21 + [None] * 43
    with pytest.raises(occ.UnwrittenDataError):
        occ.decode_rows(rows, 24)
    rows[21] = 0
    occ.decode_rows(rows, 24)


# tile sets

def test_full_set_uses_231_words():
    generator = random.Random(4)
    texels = set_texels(generator, 13 * 13 + 13 * 25 + 13 * 25)
    assert len(texels) == 819
    model = occ.HornbillModel(texels)
    model.push(occ.geometry_packet(FULL_SET))
    model.load_through(0)
    per_bank = [sum(1 for bank, _ in model.buffers[0] if bank == index) for index in range(4)]
    assert max(per_bank) == 231
    assert per_bank[0] == 231
    assert max(word for _, word in model.buffers[0]) == 230


def test_texel_placement():
    # plane 1 of the full set starts at word 49, pitch 7
    assert occ.texel_address(FULL_SET, 1, 4, 3) == (2, 49 + 1 * 7 + 2)
    assert occ.texel_position(FULL_SET, 169 + 3 * 13 + 4) == (1, 4, 3)
    assert occ.texel_position(FULL_SET, 819) is None


def small_stream(generator, sets, queries_per_set=4):
    packets = configuration(generator)
    packets.append(occ.geometry_packet(sets[0]))
    tag = 0
    for number in range(len(sets)):
        if number:
            packets.append(occ.tile_packet())
        if number + 1 < len(sets):
            packets.append(occ.geometry_packet(sets[number + 1]))
        for _ in range(queries_per_set):
            packets.append(occ.query_packet(tag, *[generator.randrange(0, 130) for _ in range(3)]))
            tag += 1
    return packets


def test_short_set_keeps_old_words():
    generator = random.Random(5)
    packets = small_stream(generator, [SMALL_SET] * 3)
    first = set_texels(generator, 12)
    second = set_texels(generator, 12)
    plane0 = [(random_texel(generator), False) for _ in range(4)]
    short = plane0[:3] + [(plane0[3][0], True)]

    # set 2 closed after plane 0 reads planes 1 and 2 of set 0
    patched = plane0 + first[4:]
    results = occ.run(packets, first + second + short)
    reference = occ.run(packets, first + second + patched)
    assert results == reference
    assert results[8:] != occ.run(packets, first + second + first)[8:]


def test_extra_texels_discarded():
    generator = random.Random(6)
    packets = small_stream(generator, [SMALL_SET, ((3, 2), (2, 3), (2, 2))])
    first = set_texels(generator, 12)
    second = set_texels(generator, 16)
    extra = [(data, False) for data, _ in second] + set_texels(generator, 5)
    assert occ.run(packets, first + second) == occ.run(packets, first + extra)


def test_geometry_belongs_to_its_set():
    generator = random.Random(7)
    other = ((3, 5), (5, 3), (7, 2))
    packets = small_stream(generator, [SMALL_SET, other], queries_per_set=20)
    texels = set_texels(generator, 12) + set_texels(generator, 15 + 15 + 14)
    model = occ.HornbillModel(texels)
    for packet in packets:
        model.push(packet)
    assert model.geometries == [SMALL_SET, other]
    assert len(occ.run(packets, texels)) == 40


def test_geometry_out_of_order_is_refused():
    packets = [occ.geometry_packet(SMALL_SET), occ.geometry_packet(SMALL_SET), occ.geometry_packet(SMALL_SET)]
    with pytest.raises(occ.HostOrderError):
        occ.run(packets, [])
    with pytest.raises(occ.HostOrderError):
        occ.run([occ.query_packet(0, 0, 0, 0), occ.geometry_packet(SMALL_SET)], [])


def test_bad_geometry_is_refused():
    with pytest.raises(ValueError):
        occ.decode_geometry(occ.geometry_packet(((1, 2), (2, 2), (2, 2))))
    with pytest.raises(ValueError):
        occ.decode_geometry(occ.geometry_packet(((64, 64), (2, 2), (2, 2))))


def test_unwritten_word_is_refused():
    generator = random.Random(8)
    packets = small_stream(generator, [FULL_SET])
    short = set_texels(generator, 20)
    with pytest.raises(occ.UnwrittenDataError):
        occ.run(packets + [occ.query_packet(1, 12 * 64, 12 * 64, 0)], short)


# stream order

def test_unknown_packets_dropped():
    generator = random.Random(9)
    packets = small_stream(generator, [SMALL_SET, SMALL_SET])
    texels = set_texels(generator, 12) + set_texels(generator, 12)
    noisy = []
    for packet in packets:
        noisy.append(packet)
        kind = generator.choice([0, 7, 8, 9, 10, 11, 12, 13, 14, 15])
        noisy.append(kind << 60 | generator.getrandbits(60))
    assert occ.run(noisy, texels) == occ.run(packets, texels)


def test_configuration_applies_from_its_position():
    generator = random.Random(10)
    packets = small_stream(generator, [SMALL_SET], queries_per_set=0)
    texels = set_texels(generator, 12)
    probe = occ.query_packet(7, 40, 50, 60)
    before = occ.run(packets + [probe], texels)
    after = occ.run(packets + [probe, occ.bias_packet(1, 3, 2**30), probe], texels)
    assert after[0] == before[0]
    assert (after[1] >> 32) & 15 == 3
    assert occ.signed(after[1], 32) > 2**29


# committed vectors

def read_hex(name):
    lines = (ROOT / "tests" / "cases" / name).read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def test_vectors_match_model():
    packets = read_hex("vectors_qry.hex")
    texels = [(value & ((1 << 128) - 1), bool(value >> 128)) for value in read_hex("vectors_tex.hex")]
    results = read_hex("vectors_res.hex")
    assert read_hex("vectors_count.hex") == [len(packets), len(texels), len(results)]
    assert occ.run(packets, texels) == results

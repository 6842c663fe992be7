"""Bit-exact stream-level reference model of Hornbill-OCC."""

MASK32 = (1 << 32) - 1
CHANNELS = 16
OUTPUTS = 16
BANK_WORDS = 256
WEIGHT_ROWS = 64

KIND_QUERY = 1
KIND_WEIGHT = 2
KIND_BIAS = 3
KIND_SHIFT = 4
KIND_GEOMETRY = 5
KIND_TILE = 6

# plane p is sampled at (coordinate A, coordinate B) of the query's (x, y, z)
PLANE_AXES = ((0, 1), (0, 2), (1, 2))


class HostOrderError(Exception):
    pass


class UnwrittenDataError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return signed(value, 32)


def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat8(value):
    return max(-128, min(127, value))


def channel(texel, index):
    return signed(texel >> (8 * index), 8)


# geometry

def ceil_half(value):
    return (value + 1) // 2


def plane_bases(extents):
    bases = []
    base = 0
    for u_extent, v_extent in extents:
        bases.append(base)
        base += ceil_half(u_extent) * ceil_half(v_extent)
    return bases, base


def decode_geometry(packet):
    fields = [(packet >> (7 * index)) & 0x7F for index in range(6)]
    extents = tuple((fields[2 * plane], fields[2 * plane + 1]) for plane in range(3))
    for u_extent, v_extent in extents:
        if not (2 <= u_extent <= 64 and 2 <= v_extent <= 64):
            raise ValueError(f"extent out of range in {extents}")
    if plane_bases(extents)[1] > BANK_WORDS:
        raise ValueError(f"tile set {extents} does not fit a bank")
    return extents


def texel_address(extents, plane, u, v):
    bases, _ = plane_bases(extents)
    pitch = ceil_half(extents[plane][0])
    bank = 2 * (v % 2) + (u % 2)
    word = (bases[plane] + (v // 2) * pitch + u // 2) % BANK_WORDS
    return bank, word


def texel_position(extents, index):
    """Plane, u and v of texel `index` of a set, or None past the count."""
    for plane, (u_extent, v_extent) in enumerate(extents):
        size = u_extent * v_extent
        if index < size:
            v, u = divmod(index, u_extent)
            return plane, u, v
        index -= size
    return None


# arithmetic steps

def clamp_axis(coordinate, extent):
    whole = coordinate >> 6
    fraction = coordinate & 63
    if whole >= extent - 1:
        return extent - 2, 64
    return whole, fraction


def corners(a, b, u_extent, v_extent):
    """The four (u, v, weight) corners of one plane sample."""
    u, fu = clamp_axis(a, u_extent)
    v, fv = clamp_axis(b, v_extent)
    result = []
    for dv in (0, 1):
        for du in (0, 1):
            weight_u = fu if du else 64 - fu
            weight_v = fv if dv else 64 - fv
            result.append((u + du, v + dv, weight_u * weight_v))
    return result


def blend(samples):
    """Feature vector from (weight, texel) pairs of all three planes."""
    sums = [0] * CHANNELS
    for weight, texel in samples:
        for index in range(CHANNELS):
            sums[index] += weight * channel(texel, index)
    return [sat8(rne(total, 12)) for total in sums]


def decode_rows(rows, lanes=32):
    """Layer-one and layer-two weights W[o][i] from the weight rows."""
    group = lanes // 2
    steps = -(-256 // group)
    missing = [row for row in range(steps) if rows[row] is None]
    if missing:
        raise UnwrittenDataError(f"weight rows {missing} never written")
    layer1 = [[0] * CHANNELS for _ in range(OUTPUTS)]
    layer2 = [[0] * OUTPUTS for _ in range(OUTPUTS)]
    for mac in range(256):
        step, lane = divmod(mac, group)
        source, output = divmod(mac, 16)
        layer1[output][source] = channel(rows[step], lane)
        layer2[output][source] = channel(rows[(step + 2) % steps], 16 + lane)
    return layer1, layer2


def mlp(feature, layer1, layer2, bias1, bias2, shift):
    """Layer-two logits of one feature vector."""
    hidden = []
    for output in range(OUTPUTS):
        total = bias1[output]
        for source in range(CHANNELS):
            total += feature[source] * layer1[output][source]
        hidden.append(min(127, max(0, rne(wrap32(total), shift))))

    logits = []
    for output in range(OUTPUTS):
        total = bias2[output]
        for source in range(OUTPUTS):
            total += hidden[source] * layer2[output][source]
        logits.append(wrap32(total))
    return logits


def argmax(logits):
    best = 0
    for index in range(1, len(logits)):
        if logits[index] > logits[best]:
            best = index
    return best, logits[best]


def pack_result(tag, winner, logit):
    return (tag & 0xFFFF) << 48 | (winner & 15) << 32 | (logit & MASK32)


# packet encoding

def query_packet(tag, x, y, z):
    return KIND_QUERY << 60 | (tag & 0xFFFF) << 36 | (z & 0xFFF) << 24 | (y & 0xFFF) << 12 | (x & 0xFFF)


def weight_packet(row, part, data):
    return KIND_WEIGHT << 60 | (row & 63) << 36 | (part & 7) << 32 | (data & MASK32)


def bias_packet(layer, output, value):
    return KIND_BIAS << 60 | (layer & 1) << 36 | (output & 15) << 32 | (value & MASK32)


def shift_packet(shift):
    return KIND_SHIFT << 60 | (shift & 31)


def geometry_packet(extents):
    packet = KIND_GEOMETRY << 60
    for plane, (u_extent, v_extent) in enumerate(extents):
        packet |= (u_extent & 0x7F) << (14 * plane) | (v_extent & 0x7F) << (14 * plane + 7)
    return packet


def tile_packet():
    return KIND_TILE << 60


def row_parts(row_data):
    return [(row_data >> (32 * part)) & MASK32 for part in range(8)]


# whole stream

class HornbillModel:
    """Takes query-stream packets one at a time against a given texel stream."""

    def __init__(self, texels, lanes=32, check_order=True):
        self.lanes = lanes
        self.check_order = check_order

        self.rows = [None] * WEIGHT_ROWS
        self.staging = [0] * 8
        self.flags = 0
        self.weights = None
        self.bias = [[0] * OUTPUTS, [0] * OUTPUTS]
        self.shift = 0

        self.geometries = []
        self.tile_count = 0
        self.queries_seen = 0

        # split the texel stream into closed sets, dropping an unclosed tail
        self.sets = []
        pending = []
        for data, last in texels:
            pending.append(data)
            if last:
                self.sets.append(pending)
                pending = []
        self.buffers = [{}, {}]
        self.sets_loaded = 0

    def load_through(self, set_index):
        if set_index >= len(self.sets):
            raise HostOrderError(f"tile set {set_index} is never closed on the texel stream")
        while self.sets_loaded <= set_index:
            number = self.sets_loaded
            if number >= len(self.geometries):
                raise HostOrderError(f"tile set {number} has no GEOMETRY yet")
            extents = self.geometries[number]
            memory = self.buffers[number % 2]
            for index, data in enumerate(self.sets[number]):
                position = texel_position(extents, index)
                if position is None:
                    break
                memory[texel_address(extents, *position)] = data
            self.sets_loaded += 1

    def query(self, packet):
        tag = (packet >> 36) & 0xFFFF
        coordinates = (packet & 0xFFF, (packet >> 12) & 0xFFF, (packet >> 24) & 0xFFF)
        set_index = self.tile_count
        if set_index >= len(self.geometries):
            raise HostOrderError(f"query {tag:#06x} reads tile set {set_index} before its GEOMETRY")
        self.load_through(set_index)
        extents = self.geometries[set_index]
        memory = self.buffers[set_index % 2]

        samples = []
        for plane, (axis_a, axis_b) in enumerate(PLANE_AXES):
            u_extent, v_extent = extents[plane]
            for u, v, weight in corners(coordinates[axis_a], coordinates[axis_b], u_extent, v_extent):
                address = texel_address(extents, plane, u, v)
                # a word that no set has written holds no defined value, so refuse it
                if address not in memory:
                    raise UnwrittenDataError(
                        f"query {tag:#06x} reads bank {address[0]} word {address[1]} of buffer "
                        f"{set_index % 2}, which was never written")
                samples.append((weight, memory[address]))

        if self.weights is None:
            self.weights = decode_rows(self.rows, self.lanes)
        logits = mlp(blend(samples), *self.weights, self.bias[0], self.bias[1], self.shift)
        winner, logit = argmax(logits)
        return pack_result(tag, winner, logit)

    def push(self, packet):
        """Handle one packet; returns the result of a QUERY, else None."""
        kind = (packet >> 60) & 15

        if kind == KIND_QUERY:
            result = self.query(packet)
            self.queries_seen += 1
            return result

        if kind == KIND_WEIGHT:
            part = (packet >> 32) & 7
            self.staging[part] = packet & MASK32
            self.flags |= 1 << part
            if self.flags == 0xFF:
                row = (packet >> 36) & 63
                self.rows[row] = sum(data << (32 * index) for index, data in enumerate(self.staging))
                self.flags = 0
                self.weights = None
        elif kind == KIND_BIAS:
            layer = (packet >> 36) & 1
            output = (packet >> 32) & 15
            self.bias[layer][output] = signed(packet, 32)
        elif kind == KIND_SHIFT:
            self.shift = packet & 31
        elif kind == KIND_GEOMETRY:
            number = len(self.geometries)
            if self.check_order:
                if number == 0 and self.queries_seen:
                    raise HostOrderError("GEOMETRY of set 0 after the first QUERY")
                if self.tile_count != max(number - 1, 0):
                    raise HostOrderError(
                        f"GEOMETRY of set {number} after {self.tile_count} TILE packets")
            self.geometries.append(decode_geometry(packet))
        elif kind == KIND_TILE:
            self.tile_count += 1
        return None


def run(packets, texels, lanes=32, check_order=True):
    """Results of a whole query stream against a texel stream of (data, last) pairs."""
    model = HornbillModel(texels, lanes, check_order)
    results = []
    for packet in packets:
        result = model.push(packet)
        if result is not None:
            results.append(result)
    return results

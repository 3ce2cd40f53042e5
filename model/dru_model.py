import random

CODE_UNCOMPRESSED = 0
CODE_COMPRESSED = 1

MODE_MIN = 0
MODE_MAX = 1
MODE_SAMPLE0 = 2

DEPTH_MAX = 2**24 - 1
PIXELS = 64
SAMPLES = 4
PLANES = 4

# Standard 4x pattern, offsets from the pixel centre in 1/16 pixel
SAMPLE_OFFSETS = ((-2, -6), (6, -2), (-6, 2), (2, 6))

FLIT_BITS = 256
VALUE_FLITS = 6
TILE_LOAD_FLITS = 4
PIECE_LOAD_FLITS = 3
PIECES = 8

SLOPE_MAX = 2**23 - 1
SLOPE_MIN = -(2**23)


# BIT FIELDS

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def split_flits(vector, count):
    return [field(vector, FLIT_BITS * f, FLIT_BITS) for f in range(count)]


# ARITHMETIC

def rne(z):
    """z / 256 rounded to nearest, ties to even."""
    quotient, remainder = divmod(z, 256)
    if remainder > 128 or (remainder == 128 and quotient & 1):
        quotient += 1
    return quotient


def clamp_depth(value):
    return min(max(value, 0), DEPTH_MAX)


def sample_position(px, py, s):
    dx, dy = SAMPLE_OFFSETS[s]
    return 16 * px + 8 + dx, 16 * py + 8 + dy


def plane_depth(plane, x, y):
    anchor, dzdx, dzdy = plane
    return anchor + dzdx * x + dzdy * y


# SOURCE DECODE

def decode_planes(line0):
    planes = []
    for j in range(PLANES):
        anchor = field(line0, 80 * j, 32)
        dzdx = to_signed(field(line0, 80 * j + 32, 24), 24)
        dzdy = to_signed(field(line0, 80 * j + 56, 24), 24)
        planes.append((anchor, dzdx, dzdy))
    count = field(line0, 320, 2) + 1
    return planes, count


def sample_plane_index(line1, p, s):
    return field(line1, 2 * (SAMPLES * p + s), 2)


def container_value(src_lines, p, s):
    c = SAMPLES * p + s
    return field(src_lines[c >> 4], 32 * (c & 15), 24)


def check_source(src_lines, src_code):
    if src_code == CODE_COMPRESSED:
        if len(src_lines) != 2:
            raise ValueError("a compressed source has 2 lines")
    elif src_code == CODE_UNCOMPRESSED:
        if len(src_lines) != 16:
            raise ValueError("an uncompressed source has 16 lines")
    else:
        raise ValueError(f"source code {src_code} is reserved")


# RESOLVE

class Resolved:
    """Everything a lane produces for one tile."""

    def __init__(self):
        self.values = [0] * PIXELS
        self.fallback = False
        self.kept = []                 # source plane of each output plane, in set order
        self.indices = [0] * PIXELS    # output plane index per pixel
        self.residuals = [0] * PIXELS  # signed
        self.planes = []               # source planes (anchor, dzdx, dzdy)
        self.count = 0


def reduce_samples(values, mode):
    if mode == MODE_MIN:
        return min(range(SAMPLES), key=lambda s: (values[s], s))
    if mode == MODE_MAX:
        return min(range(SAMPLES), key=lambda s: (-values[s], s))
    if mode == MODE_SAMPLE0:
        return 0
    raise ValueError(f"mode {mode} is reserved")


def choose_plane(kept, fits, winner):
    if fits[winner] and winner in kept:
        return winner, False
    in_set = [j for j in sorted(kept) if fits[j]]
    if in_set:
        return in_set[0], False
    if fits[winner]:
        return winner, True
    outside = [j for j in range(PLANES) if fits[j]]
    if outside:
        return outside[0], True
    return None, False


def resolve(src_lines, src_code, mode):
    check_source(src_lines, src_code)
    if mode not in (MODE_MIN, MODE_MAX, MODE_SAMPLE0):
        raise ValueError(f"mode {mode} is reserved")
    result = Resolved()

    # Uncompressed source
    if src_code == CODE_UNCOMPRESSED:
        for p in range(PIXELS):
            samples = [container_value(src_lines, p, s) for s in range(SAMPLES)]
            result.values[p] = samples[reduce_samples(samples, mode)]
        result.fallback = True
        return result

    # Evaluate and reduce
    planes, count = decode_planes(src_lines[0])
    result.planes = planes
    result.count = count
    winners = []
    for p in range(PIXELS):
        px, py = p % 8, p // 8
        samples = []
        sample_planes = []
        for s in range(SAMPLES):
            j = sample_plane_index(src_lines[1], p, s)
            x, y = sample_position(px, py, s)
            samples.append(clamp_depth(rne(plane_depth(planes[j], x, y))))
            sample_planes.append(j)
        s = reduce_samples(samples, mode)
        result.values[p] = samples[s]
        winners.append(sample_planes[s])

    # Refit
    for p in range(PIXELS):
        px, py = p % 8, p // 8
        centre = (16 * px + 8, 16 * py + 8)
        residuals = [result.values[p] - rne(plane_depth(planes[j], *centre)) for j in range(PLANES)]
        fits = [j < count and -128 <= residuals[j] <= 127 for j in range(PLANES)]
        chosen, append = choose_plane(result.kept, fits, winners[p])
        if chosen is None:
            result.fallback = True
            break
        if append:
            result.kept.append(chosen)
        result.indices[p] = result.kept.index(chosen)
        result.residuals[p] = residuals[chosen]

    if result.fallback:
        result.kept = []
        result.indices = [0] * PIXELS
        result.residuals = [0] * PIXELS
    return result


def reanchor(plane):
    anchor, dzdx, dzdy = plane
    return anchor + 8 * dzdx + 8 * dzdy


def destination_lines(result):
    if result.fallback:
        lines = [0] * 4
        for p in range(PIXELS):
            lines[p >> 4] |= result.values[p] << (32 * (p & 15))
        return lines
    line0 = len(result.kept) - 1
    for k, j in enumerate(result.kept):
        anchor, dzdx, dzdy = result.planes[j]
        base = 56 + 82 * k
        line0 |= to_unsigned(reanchor(result.planes[j]), 34) << base
        line0 |= to_unsigned(dzdx, 24) << (base + 34)
        line0 |= to_unsigned(dzdy, 24) << (base + 58)
    line1 = 0
    for p in range(PIXELS):
        line0 |= result.indices[p] << (384 + 2 * p)
        line1 |= to_unsigned(result.residuals[p], 8) << (8 * p)
    return [line0, line1]


def resolve_tile(src_lines, src_code, mode):
    """Destination status code and lines of one source tile."""
    result = resolve(src_lines, src_code, mode)
    code = CODE_UNCOMPRESSED if result.fallback else CODE_COMPRESSED
    return code, destination_lines(result)


# LANE SLOT LOADS

def tile_slot(src_lines):
    line0, line1 = src_lines
    return field(line0, 0, 320) | (line1 << 320) | (field(line0, 320, 2) << 832)


def piece_slot(src_lines, k):
    slot = 0
    for i in range(8):
        for s in range(SAMPLES):
            slot |= container_value(src_lines, 8 * k + i, s) << (24 * (SAMPLES * i + s))
    return slot


def tile_load_flits(src_lines):
    return split_flits(tile_slot(src_lines), TILE_LOAD_FLITS)


def piece_load_flits(src_lines, k):
    return split_flits(piece_slot(src_lines, k), PIECE_LOAD_FLITS)


def source_loads(src_lines, src_code):
    """Slot loads of a tile as lists of flit payloads, in feed order."""
    check_source(src_lines, src_code)
    if src_code == CODE_COMPRESSED:
        return [tile_load_flits(src_lines)]
    return [piece_load_flits(src_lines, k) for k in range(PIECES)]


# LANE RETURN FLITS

def value_flits(values):
    vector = 0
    for p, value in enumerate(values):
        vector |= value << (24 * p)
    return split_flits(vector, VALUE_FLITS)


def closing_flits(result):
    if result.fallback:
        return [1]
    flit0 = (len(result.kept) - 1) << 1
    for k, j in enumerate(result.kept):
        flit0 |= j << (2 * k + 3)
    for p in range(PIXELS):
        flit0 |= result.indices[p] << (128 + 2 * p)
    residuals = 0
    for p in range(PIXELS):
        residuals |= to_unsigned(result.residuals[p], 8) << (8 * p)
    return [flit0, field(residuals, 0, 256), field(residuals, 256, 256)]


def lane_return_flits(src_lines, src_code, mode):
    """Six value flits and the closing flits of one tile, as payloads."""
    result = resolve(src_lines, src_code, mode)
    return value_flits(result.values), closing_flits(result)


# SOURCE TILE BUILDERS

def pack_planes(planes, count, ignored=0):
    if not 1 <= count <= PLANES or len(planes) != PLANES:
        raise ValueError("four planes and a count of 1 to 4")
    line0 = 0
    for j, (anchor, dzdx, dzdy) in enumerate(planes):
        if not 0 <= anchor < 2**32 or not SLOPE_MIN <= dzdx <= SLOPE_MAX or not SLOPE_MIN <= dzdy <= SLOPE_MAX:
            raise ValueError(f"plane {j} out of range")
        line0 |= anchor << (80 * j)
        line0 |= to_unsigned(dzdx, 24) << (80 * j + 32)
        line0 |= to_unsigned(dzdy, 24) << (80 * j + 56)
    line0 |= (count - 1) << 320
    line0 |= to_unsigned(ignored, 190) << 322
    return line0


def pack_indices(indices):
    line1 = 0
    for c, j in enumerate(indices):
        line1 |= (j & 3) << (2 * c)
    return line1


def compressed_source(planes, count, indices, ignored=0):
    """indices holds 256 plane numbers, sample s of pixel p at 4*p + s."""
    planes = list(planes) + [(0, 0, 0)] * (PLANES - len(planes))
    return [pack_planes(planes, count, ignored), pack_indices(indices)]


def uncompressed_source(samples, high_bits=None):
    """samples[p][s] are 24-bit values; high_bits fills container bits [31:24]."""
    lines = [0] * 16
    for p in range(PIXELS):
        for s in range(SAMPLES):
            c = SAMPLES * p + s
            container = samples[p][s] & DEPTH_MAX
            if high_bits is not None:
                container |= high_bits(c) << 24
            lines[c >> 4] |= container << (32 * (c & 15))
    return lines


# TIMING BOUNDS
# Rates and latencies that the top testbench holds the block to, from its pipeline.

LANE_TILE_CYCLES = 64      # one pixel a cycle across tile boundaries
METADATA_TENTHS = 51       # 5.1 cycles a tile: ten metadata accesses over the two rows' macros, not busy every cycle
FALLBACK_TENTHS = 64       # 6.4 cycles a fallback output: holding SRAM and L2 write port, or ten lanes

# A command's last accepted line passes one register in each of these before its cmd_done is
# sampled, so cmd_done is 1 at most this many edges after the accepting one.
DONE_STAGES = ("write port", "owner's status-line debt", "cmd_done flop")
DONE_LATENCY = len(DONE_STAGES)

# Chain passes of a tile that meets no other work: its load, value flit 5, the grant and the
# closing flits, each one register per lane station passed
ISOLATED_PASSES = 4


def lane_order(lanes):
    """Lane numbers in the order of the lane choice: A0, B0, A1, B1 and on."""
    half = lanes // 2
    return [lane for position in range(half) for lane in (position, half + position)]


def lane_position(lane, lanes):
    return lane % (lanes // 2)


def choose_lane(eligible, previous, lanes):
    """First eligible lane after the previous choice; previous is None after a core reset."""
    order = lane_order(lanes)
    start = 0 if previous is None else order.index(previous) + 1
    for step in range(lanes):
        lane = order[(start + step) % lanes]
        if lane in eligible:
            return lane
    return None


def isolated_offsets(count, lanes):
    """Latency of each of count isolated tiles after a core reset, less that of a tile on lane A0."""
    offsets = []
    previous = None
    for _ in range(count):
        previous = choose_lane(set(range(lanes)), previous, lanes)
        offsets.append(ISOLATED_PASSES * lane_position(previous, lanes))
    return offsets


def stream_cycles_limit(tiles, lanes, fallbacks=0):
    """Cycles for tiles written after the pipeline has filled, in a stream of compressed sources
    of which fallbacks give fallback outputs."""
    kept = tiles - fallbacks
    return (max(LANE_TILE_CYCLES * kept // lanes, METADATA_TENTHS * kept // 10) + FALLBACK_TENTHS * fallbacks // 10
            + LANE_TILE_CYCLES)


# RANDOM GENERATORS

def random_plane(rng, slope_limit, anchor_low=0, anchor_high=2**32 - 1):
    anchor = rng.randint(anchor_low, anchor_high)
    dzdx = rng.randint(-slope_limit, slope_limit)
    dzdy = rng.randint(-slope_limit, slope_limit)
    return anchor, dzdx, dzdy


def uniform_indices(j):
    return [j] * (PIXELS * SAMPLES)


def random_indices(rng, limit):
    return [rng.randrange(limit) for _ in range(PIXELS * SAMPLES)]


def region_indices(rng, count):
    """Plane per sample from straight edges across the tile, as triangles leave them."""
    edges = []
    for _ in range(count - 1):
        edges.append((rng.randint(0, 128), rng.randint(0, 128), rng.randint(-8, 8), rng.randint(-8, 8)))
    indices = []
    for p in range(PIXELS):
        for s in range(SAMPLES):
            x, y = sample_position(p % 8, p // 8, s)
            j = 0
            for number, (cx, cy, nx, ny) in enumerate(edges):
                if nx * (x - cx) + ny * (y - cy) > 0:
                    j = number + 1
            indices.append(j)
    return indices


def random_compressed(rng, count, slope_limit, indices="regions", anchor_margin=2**28):
    """A compressed source whose planes stay clear of the clamps by anchor_margin (1/256 units)."""
    planes = [random_plane(rng, slope_limit, anchor_margin, 2**32 - 1 - anchor_margin) for _ in range(PLANES)]
    if indices == "regions":
        chosen = region_indices(rng, count)
    elif indices == "random":
        chosen = random_indices(rng, count)
    elif indices == "any":
        chosen = random_indices(rng, PLANES)
    else:
        raise ValueError(f"unknown index pattern {indices}")
    return compressed_source(planes, count, chosen, ignored=rng.getrandbits(190))


def random_uncompressed(rng, spread=DEPTH_MAX, base=None):
    """Samples near base (random when None), with junk in the ignored container bits."""
    if base is None:
        base = rng.randint(0, DEPTH_MAX)
    samples = []
    for _ in range(PIXELS):
        samples.append([clamp_depth(base + rng.randint(-spread, spread)) for _ in range(SAMPLES)])
    junk = [rng.getrandbits(8) for _ in range(PIXELS * SAMPLES)]
    return uncompressed_source(samples, high_bits=lambda c: junk[c])


def overlapping_compressed(rng, count, spread, slope_limit):
    """Planes within spread depth units of each other, so that several fit at most pixels."""
    base = rng.randint(2**10, DEPTH_MAX - 2**10)
    planes = []
    for _ in range(PLANES):
        depth = base + rng.randint(-spread, spread)
        planes.append((depth * 256 + rng.getrandbits(8), rng.randint(-slope_limit, slope_limit),
                       rng.randint(-slope_limit, slope_limit)))
    return compressed_source(planes, count, random_indices(rng, PLANES), ignored=rng.getrandbits(190))


def scaled_compressed(rng, count):
    """Anchors anywhere in the range and slopes of one scale per plane, to reach the carries of the adders."""
    planes = []
    for _ in range(PLANES):
        limit = rng.choice([16, 256, 2000])
        planes.append((rng.randint(0, 2**32 - 1), rng.randint(-limit, limit), rng.randint(-limit, limit)))
    return compressed_source(planes, count, random_indices(rng, PLANES), ignored=rng.getrandbits(190))


def random_source(rng):
    """A source tile of either format, weighted towards outputs that fit."""
    if rng.random() < 0.25:
        spread = rng.choice([0, 2, 200, DEPTH_MAX])
        return random_uncompressed(rng, spread), CODE_UNCOMPRESSED
    count = rng.randint(1, PLANES)
    choice = rng.random()
    if choice < 0.2:
        return overlapping_compressed(rng, count, rng.choice([20, 60]), rng.choice([0, 300, 1000, 1500])), CODE_COMPRESSED
    if choice < 0.4:
        return scaled_compressed(rng, count), CODE_COMPRESSED
    slope_limit = rng.choice([0, 256, 2000, 2000, 20000, 2**16, 2**19, SLOPE_MAX])
    pattern = rng.choice(["regions", "regions", "random", "any"])
    margin = 2**30 if slope_limit in (2**16, 2**19) else rng.choice([2**28, 2**28, 2**16])
    return random_compressed(rng, count, slope_limit, pattern, margin), CODE_COMPRESSED


def make_rng(seed):
    return random.Random(seed)

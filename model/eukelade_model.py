import random
import sys

MAX_SAMPLE = 1023
MID_SAMPLE = 512
UNITS = 8
COMPONENTS = ("Y", "Cb", "Cr")
PLANE_SIZES = ((64, 8), (32, 4), (32, 4))
SAMPLES_PER_CTU = 6144

WEIGHT_MIN = -8192
WEIGHT_MAX = 8191
BOUND_MAX = 15
ROUNDING = 4096
ROW0_WEIGHT = 8191
ROW0_K = 4096

RECIP_SHIFT = 16
RECIP_BITS = 17
RECIP = tuple(-(-(1 << RECIP_SHIFT) // (2 * m + 1)) for m in range(BOUND_MAX + 1))

RICE_START_A = 4
RICE_START_C = 1
RICE_HALVE_AT = 64
RICE_MAX_K = 10
ESCAPE_ZEROS = 16
INDEX_BITS = 11
MAX_CODEWORD = ESCAPE_ZEROS + INDEX_BITS
MAX_INDEX = 2046

BEAT_BITS = 128
LENGTH_BITS = 16
LENGTH_MASK = 0x7FFF
NUMBER_BIT = 15
RESET_NUMBER = 0
MAX_STREAM = 768 * MAX_CODEWORD


def clip(value, low=0, high=MAX_SAMPLE):
    return max(low, min(high, value))


def ctu_positions():
    positions = []
    for comp, (width, height) in enumerate(PLANE_SIZES):
        for y in range(height):
            for x in range(width):
                for unit in range(UNITS):
                    positions.append((comp, y, x, unit))
    return tuple(positions)


POSITIONS = ctu_positions()
LAST_POSITION = {}
for _number, (_comp, _y, _x, _unit) in enumerate(POSITIONS):
    LAST_POSITION[_unit] = _number


class Config:
    def __init__(self, weights, bounds):
        self.weights = tuple(int(w) for w in weights)
        self.bounds = tuple(int(m) for m in bounds)
        if len(self.weights) != 9 or len(self.bounds) != 3:
            raise ValueError("a configuration has nine weights and three bounds")
        for weight in self.weights:
            if not WEIGHT_MIN <= weight <= WEIGHT_MAX:
                raise ValueError(f"weight {weight} is not a 14-bit signed value")
        for bound in self.bounds:
            if not 0 <= bound <= BOUND_MAX:
                raise ValueError(f"error bound {bound} is outside 0..15")

    def component(self, comp):
        return self.weights[3 * comp:3 * comp + 3], self.bounds[comp]

    def __eq__(self, other):
        return self.weights == other.weights and self.bounds == other.bounds

    def __hash__(self):
        return hash((self.weights, self.bounds))

    def __repr__(self):
        return f"Config(weights={list(self.weights)}, bounds={list(self.bounds)})"


# prediction

def neighbours(rec, x, y, width):
    if y == 0:
        west = MID_SAMPLE if x == 0 else rec[0][x - 1]
        return west, west, west, west
    north = rec[y - 1][x]
    if x == 0:
        west = north
        north_west = north
    else:
        west = rec[y][x - 1]
        north_west = rec[y - 1][x - 1]
    north_east = north if x == width - 1 else rec[y - 1][x + 1]
    return west, north, north_west, north_east


def reference(north, north_west, north_east):
    return (north_west + 2 * north + north_east + 2) >> 2


def predict_direct(west, north, north_west, north_east, weights):
    w_west, w_north, w_north_west = weights
    r = reference(north, north_west, north_east)
    total = w_west * (west - r) + w_north * (north - r) + w_north_west * (north_west - r)
    return clip(r + ((total + ROUNDING) >> 13))


def k_term(north, north_west, north_east, weights):
    w_west, w_north, w_north_west = weights
    r = reference(north, north_west, north_east)
    return (r << 13) + w_north * (north - r) + w_north_west * (north_west - r) - w_west * r + ROUNDING


def loop_entry(y, north, north_west, north_east, weights, k_function=k_term):
    # row 0 has no look-ahead value, so the loop takes constants that give p = W
    if y == 0:
        return ROW0_WEIGHT, ROW0_K
    return weights[0], k_function(north, north_west, north_east, weights)


def predict_hardware(west, weight_west, k):
    return clip((weight_west * west + k) >> 13)


# quantizer

def quantize(error, bound, table=RECIP):
    magnitude = ((abs(error) + bound) * table[bound]) >> RECIP_SHIFT
    return -magnitude if error < 0 else magnitude


def reconstruct(prediction, q, bound):
    return clip(prediction + q * (2 * bound + 1))


def map_index(q):
    return 2 * q if q >= 0 else -2 * q - 1


def unmap_index(index):
    return index >> 1 if index % 2 == 0 else -((index + 1) >> 1)


# golomb-rice coder

def rice_length(index, k):
    prefix = index >> k
    return prefix + 1 + k if prefix < ESCAPE_ZEROS else MAX_CODEWORD


class RiceCoder:
    def __init__(self):
        self.accumulator = RICE_START_A
        self.count = RICE_START_C

    def parameter(self):
        limit = self.accumulator + ((49 * self.count) >> 7)
        for k in range(RICE_MAX_K, -1, -1):
            if self.count << k <= limit:
                return k
        return 0

    def update(self, index):
        self.accumulator += index
        self.count += 1
        if self.count == RICE_HALVE_AT:
            self.accumulator = (self.accumulator + 1) >> 1
            self.count = RICE_HALVE_AT // 2

    def encode(self, index):
        k = self.parameter()
        length = rice_length(index, k)
        if length < MAX_CODEWORD:
            value = (1 << k) | (index & ((1 << k) - 1))
        else:
            value = index
        self.update(index)
        return value, length

    def decode(self, reader):
        k = self.parameter()
        zeros = 0
        while zeros < ESCAPE_ZEROS and reader.read(1) == 0:
            zeros += 1
        if zeros == ESCAPE_ZEROS:
            index = reader.read(INDEX_BITS)
        else:
            index = (zeros << k) | reader.read(k)
        self.update(index)
        return index


# one unit plane

class PlaneCoder:
    def __init__(self, comp, config):
        self.width, self.height = PLANE_SIZES[comp]
        self.weights, self.bound = config.component(comp)
        self.rec = [[0] * self.width for _ in range(self.height)]
        self.rice = RiceCoder()

    def predict(self, x, y):
        west, north, north_west, north_east = neighbours(self.rec, x, y, self.width)
        weight_west, k = loop_entry(y, north, north_west, north_east, self.weights)
        prediction = predict_hardware(west, weight_west, k)
        if prediction != predict_direct(west, north, north_west, north_east, self.weights):
            raise AssertionError(f"K form differs from the direct prediction at ({x}, {y})")
        return prediction

    def code(self, x, y, sample):
        prediction = self.predict(x, y)
        q = quantize(sample - prediction, self.bound)
        r = reconstruct(prediction, q, self.bound)
        self.rec[y][x] = r
        index = map_index(q)
        value, length = self.rice.encode(index)
        return r, index, value, length

    def decode(self, x, y, index):
        prediction = self.predict(x, y)
        r = reconstruct(prediction, unmap_index(index), self.bound)
        self.rec[y][x] = r
        return r


# packer

class BeatPacker:
    def __init__(self):
        self.bits = 0
        self.count = 0
        self.length = 0

    def push(self, value, length):
        self.bits = (self.bits << length) | value
        self.count += length
        self.length += length
        if self.count < BEAT_BITS:
            return None
        self.count -= BEAT_BITS
        beat = self.bits >> self.count
        self.bits &= (1 << self.count) - 1
        return beat

    def flush(self):
        if self.count == 0:
            return None
        beat = self.bits << (BEAT_BITS - self.count)
        self.bits = 0
        self.count = 0
        return beat


# bit u of the configuration number rides in the spare top bit of unit u's length
def trailer_data(lengths, number=RESET_NUMBER):
    if not 0 <= number <= 255:
        raise ValueError(f"configuration number {number} is not an 8-bit value")
    data = 0
    for unit, length in enumerate(lengths):
        if not 0 <= length <= LENGTH_MASK:
            raise ValueError(f"unit {unit} length {length} does not fit 15 bits")
        data |= (length | (((number >> unit) & 1) << NUMBER_BIT)) << (LENGTH_BITS * unit)
    return data


def trailer_number(trailer):
    return sum(((trailer >> (LENGTH_BITS * unit + NUMBER_BIT)) & 1) << unit for unit in range(UNITS))


def next_number(number):
    return 1 if number == 255 else number + 1


class CtuResult:
    def __init__(self, samples, config, number):
        self.samples = list(samples)
        self.config = config
        self.number = number
        self.rec = []
        self.index = []
        self.codewords = []
        self.beats = []
        self.lengths = []


def code_ctu(samples, config, config_number=RESET_NUMBER):
    if len(samples) != SAMPLES_PER_CTU:
        raise ValueError("a CTU has 6144 samples")
    planes = [[PlaneCoder(comp, config) for _ in range(UNITS)] for comp in range(3)]
    packers = [BeatPacker() for _ in range(UNITS)]
    result = CtuResult(samples, config, config_number)

    for number, (comp, y, x, unit) in enumerate(POSITIONS):
        sample = samples[number]
        if not 0 <= sample <= MAX_SAMPLE:
            raise ValueError(f"sample {number} = {sample} is not a 10-bit value")
        r, index, value, length = planes[comp][unit].code(x, y, sample)
        result.rec.append(r)
        result.index.append(index)
        result.codewords.append((value, length))

        full = packers[unit].push(value, length)
        if full is not None:
            result.beats.append((0, unit, full))
        if number == LAST_POSITION[unit]:
            partial = packers[unit].flush()
            if partial is not None:
                result.beats.append((0, unit, partial))

    result.lengths = [packer.length for packer in packers]
    result.beats.append((1, 0, trailer_data(result.lengths, config_number)))
    return result


def code_lane(ctus, configs, numbers=None):
    if numbers is None:
        numbers = [RESET_NUMBER] * len(ctus)
    return [code_ctu(samples, config, number)
            for samples, config, number in zip(ctus, configs, numbers, strict=True)]


def lane_beats(results):
    return [beat for result in results for beat in result.beats]


def end_burst(result):
    # beats of the CTU's last eight samples (every unit's last sample) and the trailer
    first_tail = min(LAST_POSITION.values())
    produced = 0
    packers = [BeatPacker() for _ in range(UNITS)]
    for number, (comp, y, x, unit) in enumerate(POSITIONS):
        value, length = result.codewords[number]
        full = packers[unit].push(value, length)
        partial = packers[unit].flush() if number == LAST_POSITION[unit] else None
        if number >= first_tail:
            produced += (full is not None) + (partial is not None)
    return produced + 1


# decoder

class BitReader:
    def __init__(self, bits, length):
        self.bits = bits
        self.length = length
        self.position = 0

    def read(self, count):
        if self.position + count > self.length:
            raise ValueError("stream ends inside a codeword")
        self.position += count
        return (self.bits >> (self.length - self.position)) & ((1 << count) - 1)


def split_ctus(beats):
    ctus = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[0]:
            ctus.append(current)
            current = []
    if current:
        raise ValueError("beats after the last trailer")
    return ctus


def decode_ctu_indices(beats):
    last, _, trailer = beats[-1]
    if not last:
        raise ValueError("a CTU ends with its trailer beat")
    lengths = [(trailer >> (LENGTH_BITS * unit)) & LENGTH_MASK for unit in range(UNITS)]
    streams = [0] * UNITS
    counts = [0] * UNITS
    for last, unit, data in beats[:-1]:
        if last:
            raise ValueError("trailer inside a CTU")
        streams[unit] = (streams[unit] << BEAT_BITS) | data
        counts[unit] += 1

    readers = []
    for unit in range(UNITS):
        if counts[unit] != -(-lengths[unit] // BEAT_BITS):
            raise ValueError(f"unit {unit} has {counts[unit]} beats for {lengths[unit]} bits")
        padding = counts[unit] * BEAT_BITS - lengths[unit]
        if streams[unit] & ((1 << padding) - 1):
            raise ValueError(f"unit {unit} has nonzero padding")
        readers.append(BitReader(streams[unit] >> padding, lengths[unit]))

    coders = {}
    indices = []
    for comp, y, x, unit in POSITIONS:
        if x == 0 and y == 0:
            coders[unit] = RiceCoder()
        indices.append(coders[unit].decode(readers[unit]))
    for unit in range(UNITS):
        if readers[unit].position != lengths[unit]:
            raise ValueError(f"unit {unit} has {lengths[unit] - readers[unit].position} bits left over")
    return indices


def decode_lane(beats):
    return [decode_ctu_indices(ctu) for ctu in split_ctus(beats)]


def reconstruct_ctu(indices, config):
    planes = [[PlaneCoder(comp, config) for _ in range(UNITS)] for comp in range(3)]
    return [planes[comp][unit].decode(x, y, indices[number])
            for number, (comp, y, x, unit) in enumerate(POSITIONS)]


# checks

def check_reciprocal(table=RECIP):
    failures = []
    for m in range(BOUND_MAX + 1):
        if table[m] != -(-(1 << RECIP_SHIFT) // (2 * m + 1)) or not 0 < table[m] < (1 << RECIP_BITS):
            failures.append((m, None))
        for n in range(m, MAX_SAMPLE + m + 1):
            if (n * table[m]) >> RECIP_SHIFT != n // (2 * m + 1):
                failures.append((m, n))
    return failures


def check_row0(weight_west=ROW0_WEIGHT, k=ROW0_K):
    return [west for west in range(MAX_SAMPLE + 1) if predict_hardware(west, weight_west, k) != west]


def corner_cases():
    # the half weights put the sum exactly on a rounding boundary
    weight_values = (WEIGHT_MIN, WEIGHT_MIN + 1, -4096, -1, 0, 1, 4096, WEIGHT_MAX - 1, WEIGHT_MAX)
    sample_values = (0, 1, MAX_SAMPLE - 1, MAX_SAMPLE)
    weight_sets = [(a, b, c) for a in weight_values for b in weight_values for c in weight_values]
    neighbour_sets = [(w, n, nw, ne) for w in sample_values for n in sample_values
                      for nw in sample_values for ne in sample_values]
    return weight_sets, neighbour_sets


def random_cases(count, seed):
    generator = random.Random(seed)
    cases = []
    for _ in range(count):
        weights = tuple(generator.randint(WEIGHT_MIN, WEIGHT_MAX) for _ in range(3))
        cases.append((weights, tuple(generator.randint(0, MAX_SAMPLE) for _ in range(4))))
    return cases


def check_k_form(cases, k_function=k_term):
    failures = []
    for weights, (west, north, north_west, north_east) in cases:
        weight_west, k = loop_entry(1, north, north_west, north_east, weights, k_function)
        if predict_hardware(west, weight_west, k) != predict_direct(west, north, north_west, north_east, weights):
            failures.append((weights, (west, north, north_west, north_east)))
    return failures


def check_ctu(result):
    problems = []
    for number, (comp, y, x, unit) in enumerate(POSITIONS):
        bound = result.config.bounds[comp]
        if abs(result.rec[number] - result.samples[number]) > bound:
            problems.append(f"sample {number}: r = {result.rec[number]} is more than {bound} from {result.samples[number]}")
        if not 0 <= result.index[number] <= MAX_INDEX:
            problems.append(f"sample {number}: index {result.index[number]} out of range")
        value, length = result.codewords[number]
        if not 1 <= length <= MAX_CODEWORD or value >> length:
            problems.append(f"sample {number}: codeword of {length} bits")

    totals = [0] * UNITS
    for number, (_, _, _, unit) in enumerate(POSITIONS):
        totals[unit] += result.codewords[number][1]
    if totals != list(result.lengths):
        problems.append(f"lengths {result.lengths} differ from the codeword sums {totals}")
    if max(result.lengths) > MAX_STREAM:
        problems.append(f"a stream is longer than {MAX_STREAM} bits")

    beats_per_unit = [0] * UNITS
    for last, unit, data in result.beats[:-1]:
        if last or data >> BEAT_BITS:
            problems.append("malformed data beat")
        beats_per_unit[unit] += 1
    for unit in range(UNITS):
        if beats_per_unit[unit] != -(-result.lengths[unit] // BEAT_BITS):
            problems.append(f"unit {unit}: {beats_per_unit[unit]} beats for {result.lengths[unit]} bits")
    if result.beats[-1] != (1, 0, trailer_data(result.lengths, result.number)):
        problems.append("trailer beat does not carry the lengths and the number")
    return problems


def main():
    failed = False
    recip = check_reciprocal()
    print(f"reciprocal table: {len(recip)} failures over m 0..15, n m..1023+m")
    row0 = check_row0()
    print(f"row 0 constants: {len(row0)} failures over W 0..1023")
    weight_sets, neighbour_sets = corner_cases()
    corner = check_k_form((w, n) for w in weight_sets for n in neighbour_sets)
    print(f"K form, corner cases: {len(corner)} failures over {len(weight_sets) * len(neighbour_sets)} cases")
    drawn = check_k_form(random_cases(200000, 1))
    print(f"K form, random cases: {len(drawn)} failures over 200000 cases")
    failed = bool(recip or row0 or corner or drawn)
    print("MODEL CHECKS FAIL" if failed else "MODEL CHECKS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

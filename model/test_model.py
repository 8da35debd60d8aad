import copy
import random

import pytest

import eukelade_model as model
import gen_cases


def random_samples(seed):
    generator = random.Random(seed)
    return [generator.randint(0, model.MAX_SAMPLE) for _ in range(model.SAMPLES_PER_CTU)]


def random_config(seed):
    generator = random.Random(seed)
    weights = [generator.randint(model.WEIGHT_MIN, model.WEIGHT_MAX) for _ in range(9)]
    return model.Config(weights, [generator.randint(0, model.BOUND_MAX) for _ in range(3)])


@pytest.fixture(scope="module")
def coded():
    configs = [model.Config((3072, 3072, 2048) * 3, (1, 2, 2)), random_config(5),
               model.Config((8191, 0, 0) * 3, (0, 0, 0)), model.Config((-8192, 8191, -8192) * 3, (15, 0, 7))]
    ctus = [gen_cases.planes_to_lane(gen_cases.natural_ctu(random.Random(1))), random_samples(2),
            random_samples(3), gen_cases.planes_to_lane(gen_cases.extreme_ctu(random.Random(4)))]
    return model.code_lane(ctus, configs)


# reciprocal

def test_reciprocal_table_is_exact():
    assert all(value < 1 << model.RECIP_BITS for value in model.RECIP)
    assert model.RECIP[0] == 65536
    assert model.check_reciprocal() == []


def test_reciprocal_check_catches_a_bad_table():
    # seen to fail with the floor in place of the ceiling: m = 5 fails first at n = 11
    table = list(model.RECIP)
    table[5] = 65536 // 11
    assert (5, 11) in model.check_reciprocal(table)
    table = list(model.RECIP)
    table[0] = 1 << model.RECIP_BITS
    assert (0, None) in model.check_reciprocal(table)


# prediction

def test_row0_constants_give_west():
    assert model.check_row0() == []
    assert model.predict_hardware(model.MID_SAMPLE, model.ROW0_WEIGHT, model.ROW0_K) == 512


def test_row0_check_catches_a_missing_rounding_term():
    # seen to fail with K = 0: every W above 0 comes out one low
    assert model.check_row0(model.ROW0_WEIGHT, 0) == list(range(1, model.MAX_SAMPLE + 1))


def test_k_form_corner_cases():
    weight_sets, neighbour_sets = model.corner_cases()
    assert model.check_k_form((w, n) for w in weight_sets for n in neighbour_sets) == []


def test_k_form_random_cases():
    assert model.check_k_form(model.random_cases(50000, 7)) == []


def test_k_form_check_catches_wrong_rounding():
    # seen to fail with a rounding constant of 4095, which the corner cases missed until the half
    # weights were added
    def k_wrong(north, north_west, north_east, weights):
        return model.k_term(north, north_west, north_east, weights) - 1

    weight_sets, neighbour_sets = model.corner_cases()
    assert model.check_k_form(((w, n) for w in weight_sets for n in neighbour_sets), k_wrong)
    assert model.check_k_form(model.random_cases(50000, 7), k_wrong)


def test_first_samples_by_hand():
    # luma of unit 0 with m = 0 and a step at (0, 0): p = 512 there and p = W along row 0
    samples = [300] * model.SAMPLES_PER_CTU
    samples[0] = 700
    result = model.code_ctu(samples, model.Config((3072, 3072, 2048) * 3, (0, 0, 0)))
    assert result.rec[0] == 700
    assert result.index[0] == 376
    assert result.codewords[0] == (376, 27)
    assert result.rec[8] == 300
    assert result.index[8] == 2 * 400 - 1
    first_beat = next(data for last, unit, data in result.beats if unit == 0)
    assert first_beat >> 101 == 376


def test_prediction_rounds_half_up():
    assert model.predict_direct(1, 0, 0, 0, (4096, 0, 0)) == 1
    assert model.predict_direct(0, 1, 1, 1, (4096, 0, 0)) == 1
    assert model.predict_direct(1, 0, 0, 0, (4095, 0, 0)) == 0


def test_reference_by_hand():
    assert model.reference(1, 0, 0) == 1
    assert model.reference(0, 1, 0) == 0
    assert model.reference(0, 1, 1) == 1
    assert model.reference(1023, 1023, 1023) == 1023


def test_neighbours_by_hand():
    rec = [[10, 20, 30, 40], [50, 60, 70, 80]]
    assert model.neighbours(rec, 0, 0, 4) == (512, 512, 512, 512)
    assert model.neighbours(rec, 2, 0, 4) == (20, 20, 20, 20)
    assert model.neighbours(rec, 0, 1, 4) == (10, 10, 10, 20)
    assert model.neighbours(rec, 1, 1, 4) == (50, 20, 10, 30)
    assert model.neighbours(rec, 3, 1, 4) == (70, 40, 30, 40)


# quantizer and mapping

def test_quantizer_against_division():
    for bound in range(model.BOUND_MAX + 1):
        for error in range(-model.MAX_SAMPLE, model.MAX_SAMPLE + 1):
            expected = (abs(error) + bound) // (2 * bound + 1)
            assert model.quantize(error, bound) == (expected if error >= 0 else -expected)


def test_index_mapping():
    for q in range(-1023, 1024):
        index = model.map_index(q)
        assert 0 <= index <= model.MAX_INDEX
        assert model.unmap_index(index) == q


# coder

def test_rice_codewords_by_hand():
    coder = model.RiceCoder()
    assert coder.parameter() == 2
    assert coder.encode(5) == (0b101, 4)
    assert coder.encode(63) == (0b111, 18)
    assert coder.parameter() == 4
    assert coder.encode(256) == (256, 27)


def test_rice_parameter_by_hand():
    # 49 * 34 >> 7 = 13 where 48 * 34 >> 7 would give 12
    coder = model.RiceCoder()
    coder.accumulator, coder.count = 1075, 34
    assert coder.parameter() == 5
    coder.accumulator = 1074
    assert coder.parameter() == 4
    coder.accumulator, coder.count = 0, 1
    assert coder.parameter() == 0
    coder.accumulator, coder.count = 1 << 20, 1
    assert coder.parameter() == 10
    for k in range(11):
        assert model.rice_length((16 << k) - 1, k) == 16 + k
        assert model.rice_length(16 << k, k) == 27


def test_quantizer_and_reconstruction_by_hand():
    assert model.quantize(10, 2) == 2
    assert model.quantize(-12, 2) == -2
    assert model.quantize(-13, 2) == -3
    assert model.reconstruct(500, 2, 2) == 510
    assert model.reconstruct(1020, 1, 15) == 1023
    assert [model.map_index(q) for q in (0, -1, 1, -2, 2)] == [0, 1, 2, 3, 4]


def test_packer_by_hand():
    packer = model.BeatPacker()
    assert packer.push(0b101, 3) is None
    assert packer.flush() == 0b101 << 125
    codeword = (1 << 26) | 1
    for _ in range(4):
        assert packer.push(codeword, 27) is None
    head = sum(codeword << (27 * i) for i in range(4))
    assert packer.push(0xFFFFFF, 24) == (head << 20) | 0xFFFFF
    assert packer.flush() == 0xF << 124
    assert model.trailer_data(list(range(1, 9))) == sum((unit + 1) << (16 * unit) for unit in range(8))


def test_rice_halving():
    coder = model.RiceCoder()
    for _ in range(63):
        coder.update(3)
    assert (coder.count, coder.accumulator) == (32, (4 + 63 * 3 + 1) >> 1)


# whole CTUs

def test_ctus_pass_their_checks(coded):
    for result in coded:
        assert model.check_ctu(result) == []


def test_codeword_lengths_cover_the_range(coded):
    lengths = {length for result in coded for _, length in result.codewords}
    assert min(lengths) == 1
    assert max(lengths) == model.MAX_CODEWORD


def test_ctu_check_catches_bad_results(coded):
    # seen to fail on each of these edits of a good result
    good = coded[0]
    bound = good.config.bounds[0]

    result = copy.deepcopy(good)
    sample = result.samples[100]
    result.rec[100] = sample + bound + 1 if sample + bound + 1 <= model.MAX_SAMPLE else sample - bound - 1
    assert any("more than" in problem for problem in model.check_ctu(result))

    result = copy.deepcopy(good)
    result.codewords[7] = (0, 28)
    assert any("codeword of 28 bits" in problem for problem in model.check_ctu(result))

    result = copy.deepcopy(good)
    result.lengths[3] += 1
    assert any("differ from the codeword sums" in problem for problem in model.check_ctu(result))

    result = copy.deepcopy(good)
    del result.beats[0]
    assert any("beats for" in problem for problem in model.check_ctu(result))


def test_round_trip(coded):
    decoded = model.decode_lane(model.lane_beats(coded))
    assert len(decoded) == len(coded)
    for indices, result in zip(decoded, coded):
        assert indices == result.index
        assert model.reconstruct_ctu(indices, result.config) == result.rec


def test_round_trip_catches_a_flipped_bit(coded):
    # seen to fail: one flipped bit in the first beat changes the decoded indices or breaks the stream
    beats = list(coded[0].beats)
    last, unit, data = beats[0]
    beats[0] = (last, unit, data ^ (1 << 100))
    with pytest.raises(ValueError):
        indices = model.decode_ctu_indices(beats)
        if indices != coded[0].index:
            raise ValueError("decoded indices differ")


def test_beats_against_lengths(coded):
    for result in coded:
        trailer = result.beats[-1]
        assert trailer[:2] == (1, 0)
        for unit in range(model.UNITS):
            assert (trailer[2] >> (16 * unit)) & 0xFFFF == result.lengths[unit]
            unit_beats = [data for last, u, data in result.beats[:-1] if u == unit]
            assert len(unit_beats) == -(-result.lengths[unit] // model.BEAT_BITS)
            spare = len(unit_beats) * model.BEAT_BITS - result.lengths[unit]
            assert unit_beats[-1] & ((1 << spare) - 1) == 0


def test_trailer_carries_the_number(coded):
    good = coded[0]
    for number in (0, 1, 0x5A, 255):
        result = model.code_ctu(good.samples, good.config, number)
        trailer = result.beats[-1][2]
        assert model.trailer_number(trailer) == number
        assert result.beats[:-1] == good.beats[:-1]
        assert model.decode_ctu_indices(result.beats) == good.index
        for unit in range(model.UNITS):
            assert (trailer >> (16 * unit)) & model.LENGTH_MASK == result.lengths[unit]
            assert (trailer >> (16 * unit + 15)) & 1 == (number >> unit) & 1
        assert model.check_ctu(result) == []

    # seen to fail: a trailer with another number
    result = model.code_ctu(good.samples, good.config, 3)
    result.number = 2
    assert any("number" in problem for problem in model.check_ctu(result))


def test_numbers_skip_zero():
    assert model.next_number(0) == 1
    assert model.next_number(254) == 255
    assert model.next_number(255) == 1
    with pytest.raises(ValueError):
        model.trailer_data([0] * 8, 256)


def test_lanes_are_independent(coded):
    samples = random_samples(9)
    config = random_config(9)
    alone = model.code_ctu(samples, config)
    after = model.code_lane([coded[0].samples, samples], [coded[0].config, config])[1]
    assert (alone.rec, alone.beats) == (after.rec, after.beats)


def test_end_burst_reaches_17_beats():
    # seen to fail before the tail search: the untuned CTU ends with a burst of 9 beats
    config = model.Config(gen_cases.TYPICAL_WEIGHTS * 3, (1, 1, 1))
    generator = random.Random(12)
    planes = gen_cases.natural_ctu(generator)
    plain = model.code_ctu(gen_cases.planes_to_lane(planes), config)
    assert model.end_burst(plain) < 17
    for unit in range(model.UNITS):
        gen_cases.tune_unit_tail(generator, config, planes, unit, 8)
    assert model.end_burst(model.code_ctu(gen_cases.planes_to_lane(planes), config)) == 17


def test_case_files_read_back(tmp_path):
    case = gen_cases.tagerr_case()
    gen_cases.code_case(case)
    gen_cases.write_case(case, str(tmp_path))
    folder = tmp_path / "tagerr"
    count = int((folder / "ctus.hex").read_text().split()[0], 16)
    assert count == 2
    for lane in range(gen_cases.LANES):
        lines = (folder / f"lane{lane}_beats.hex").read_text().split()
        assert int(lines[0], 16) == len(lines) - 1
        beats = []
        for line in lines[1:]:
            assert len(line) == 33
            value = int(line, 16)
            beats.append((value >> 131, (value >> 128) & 7, value & ((1 << 128) - 1)))
        decoded = model.decode_lane(beats)
        rec = [int(line, 16) for line in (folder / f"lane{lane}_rec.hex").read_text().split()]
        index = [int(line, 16) for line in (folder / f"lane{lane}_index.hex").read_text().split()]
        data = [int(line, 16) & 0x3FF for line in (folder / f"lane{lane}_in.hex").read_text().split()]
        assert [i for ctu in decoded for i in ctu] == index
        assert len(rec) == len(data) == count * model.SAMPLES_PER_CTU
        assert all(abs(r - s) <= 2 for r, s in zip(rec, data))
    assert "do not edit by hand" in (folder / "meta.txt").read_text().splitlines()[0]

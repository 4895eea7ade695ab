import filecmp
import math
import os
import random
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from saguenay_model import (CONTROL, DONE, ENDMEMBERS, REFUSED, SEGMENT, STATUS, TARGET_BASE, BANDS,
                            CONFIG_ERROR, Saguenay, energy_sum, isqrt, make_reflector, reciprocal, reflect,
                            rnd, run_script, sat, signed32, word_sum)

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(MODEL_FOLDER), "tests", "cases")
TWO_LANE_CASES = os.path.join(os.path.dirname(MODEL_FOLDER), "tests", "cases_two_lane")

# (value, shift, result) pairs that only ties away from zero gets right
ROUNDING_CASES = [
    (0, 4, 0), (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2), (5, 1, 3), (-5, 1, -3),
    (2, 2, 1), (-2, 2, -1), (6, 2, 2), (-6, 2, -2), (1, 2, 0), (-1, 2, 0), (7, 3, 1), (-7, 3, -1),
    ((1 << 14) * 5 + (1 << 13), 14, 6), (-((1 << 14) * 5 + (1 << 13)), 14, -6), (123, 0, 123), (-123, 0, -123),
]


def rounding_failures(function):
    return [(value, shift) for value, shift, result in ROUNDING_CASES if function(value, shift) != result]


def ties_to_even(value, shift):
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient % 2):
        quotient += 1
    return quotient


def pack(samples):
    return [sum(samples[4 * word + lane] << (16 * lane) for lane in range(4)) for word in range(len(samples) // 4)]


def trained_block(pixels, endmembers, target, bands):
    block = Saguenay([beat for pixel in pixels for beat in pack(pixel)])
    for band, sample in enumerate(target):
        assert block.ring_write(TARGET_BASE + band, sample) == DONE
    assert block.ring_write(BANDS, bands) == DONE
    assert block.ring_write(ENDMEMBERS, endmembers) == DONE
    assert block.ring_write(SEGMENT, len(pixels)) == DONE
    assert block.ring_write(CONTROL, 1) == DONE
    return block


def live_line(block, pixels, tail=()):
    beats = [beat for pixel in pixels for beat in pack(pixel)] + list(tail)
    for index, beat in enumerate(beats):
        block.live_beat(beat, int(index == len(beats) - 1))


# NARROWING

def test_rnd_ties_away_from_zero():
    assert rounding_failures(rnd) == []


def test_rounding_check_catches_ties_to_even():
    assert rounding_failures(ties_to_even) != []
    assert rounding_failures(lambda value, shift: value >> shift) != []


def test_sat_limits():
    assert sat((1 << 23) - 1, 24) == (1 << 23) - 1
    assert sat(1 << 23, 24) == (1 << 23) - 1
    assert sat(-(1 << 23), 24) == -(1 << 23)
    assert sat(-(1 << 23) - 1, 24) == -(1 << 23)
    assert sat(1 << 50, 44) == (1 << 43) - 1
    assert sat(0x8000, 16) == 0x7FFF


def test_square_root_and_reciprocal_truncate():
    assert isqrt(15) == 3 and isqrt(16) == 4 and isqrt((1 << 43) - 1) == 2965820
    assert reciprocal(3) == (1 << 48) // 3
    assert reciprocal(7) * 7 < 1 << 48 < (reciprocal(7) + 1) * 7


# REFLECTORS

def random_residual(rng, bands, pivot):
    samples = [rng.randrange(4096) for _ in range(bands)]
    y = [sample << 7 for sample in samples]
    return samples, y, energy_sum(y, pivot)


def test_reflector_is_unit_norm():
    rng = random.Random(7)
    for trial in range(40):
        bands = rng.choice([4, 32, 124, 128])
        pivot = rng.randrange(min(16, bands - 1))
        _, y, energy = random_residual(rng, bands, pivot)
        if trial % 5 == 0:
            y[pivot] = 0
            energy = energy_sum(y, pivot)
        u = make_reflector(y, energy, pivot)
        norm = sum(component * component for component in u)
        assert abs(norm - (1 << 30)) < (1 << 30) * 2e-4, (bands, pivot, norm / (1 << 30))
        assert all(component == 0 for component in u[:pivot])


def precision(samples):
    # A Q15 reflector leaves errors of about 2^-15 of the vector's norm.
    return math.sqrt(sum((sample << 7) ** 2 for sample in samples)) / (1 << 14)


def test_reflection_applied_twice_is_near_identity():
    rng = random.Random(8)
    for _ in range(20):
        bands = rng.choice([32, 128])
        pivot = rng.randrange(16)
        _, y, energy = random_residual(rng, bands, pivot)
        u = make_reflector(y, energy, pivot)
        samples = [rng.randrange(4096) for _ in range(bands)]
        twice = reflect(samples, [u, u])
        worst = max(abs(value - (sample << 7)) for value, sample in zip(twice, samples))
        assert worst <= precision(samples), worst


def test_reflection_moves_energy_to_pivot():
    rng = random.Random(9)
    samples, y, energy = random_residual(rng, 128, 0)
    u = make_reflector(y, energy, 0)
    reflected = reflect(samples, [u])
    assert reflected[0] < 0 and abs(-reflected[0] - isqrt(energy) * 2) <= precision(samples)
    assert max(abs(value) for value in reflected[1:]) <= precision(samples)


# TRAINING AND DETECTION

def mixtures(rng, library, count):
    pixels = []
    for _ in range(count):
        weights = [rng.randrange(1, 100) for _ in library]
        pixels.append([sum(w * spectrum[band] for w, spectrum in zip(weights, library)) // sum(weights)
                       for band in range(len(library[0]))])
    return pixels


def test_endmember_scores_near_zero():
    rng = random.Random(10)
    bands = 64
    library = [[rng.randrange(200, 4000) for _ in range(bands)] for _ in range(3)]
    target = [rng.randrange(4096) for _ in range(bands)]
    pixels = library + mixtures(rng, library, 6)
    block = trained_block(pixels, 3, target, bands)
    assert block.found == 3
    reference = abs(block.score([sample for sample in target]))
    for spectrum in library:
        assert abs(block.score(spectrum)) < reference * 1e-3
    for pixel in mixtures(rng, library, 4):
        assert abs(block.score(pixel)) < reference * 1e-3


def test_equal_energy_keeps_earlier_pixel():
    rng = random.Random(11)
    bands = 16
    first = [rng.randrange(2000, 4096) for _ in range(bands)]
    second = first[8:] + first[:8]
    pixels = [[100] * bands, first, second]
    block = trained_block(pixels, 1, [1] * bands, bands)
    assert block.rounds[0]["winner"] == 1
    assert [word for _, word in block.results[1:]] == pack(first)


def test_zero_energy_gives_identity_and_found():
    bands = 8
    pixels = [[3000, 0, 0, 0, 0, 0, 0, 0], [1000, 0, 0, 0, 0, 0, 0, 0]]
    target = [40, 7, 9, 11, 13, 15, 17, 19]
    block = trained_block(pixels, 4, target, bands)
    assert block.found == 1 and block.replays == 2
    assert block.reflectors[1:] == [[0] * bands] * 3
    assert len(block.results) == 1 + bands // 4

    # The mask starts at FOUND, so band 0 adds nothing to the score.
    sample = [4000, 1, 2, 3, 4, 5, 6, 7]
    expected = sum(2 * value * rnd(weight, 1) for value, weight in zip(sample[1:], target[1:]))
    assert block.score(sample) == expected


def test_dark_segment_scores_every_band():
    bands = 8
    block = trained_block([[0] * bands] * 3, 2, [100] * bands, bands)
    assert block.found == 0 and block.reflectors_valid and block.results == []
    assert block.score([1] * bands) == 2 * 50 * bands


def test_line_words():
    bands = 8
    block = trained_block([[0] * bands], 1, [2] * bands, bands)
    block.resync = False
    block.ring_write(0x06, 1)
    block.ring_write(0x07, 0)
    assert block.control(1) == DONE
    live_line(block, [[1] * bands, [0] * bands], tail=[5])
    words = [word for _, word in block.results]
    assert words[0] == (1 << 60) | (1 << 56) | 16
    assert words[1] == (1 << 60) | (1 << 32)
    assert words[2] == (2 << 60) | (1 << 58) | (2 << 32) | 1
    assert [last for last, _ in block.results] == [0, 0, 1]


def test_line_peak():
    """The line word carries the pixel index of the line's highest score,
    the earlier pixel on equal scores, and 0 for a line without scores."""
    bands = 8
    block = trained_block([[0] * bands], 1, [2] * bands, bands)
    block.resync = False
    block.ring_write(0x06, 1)
    block.ring_write(0x07, 0)
    assert block.control(1) == DONE
    lines = [([[0] * bands, [1] * bands, [1] * bands, [0] * bands], 1),
             ([[1] * bands, [0] * bands, [2] * bands], 2),
             ([[3] * bands], 0),
             ([], 0)]
    for pixels, _ in lines:
        live_line(block, pixels, tail=[] if pixels else [5])
    peaks = [(word >> 16) & 0xFFFF for last, word in block.results if last]
    assert peaks == [peak for _, peak in lines], peaks


def test_first_line_after_reset_and_unscored_line():
    block = Saguenay()
    live_line(block, [[1] * 128])
    assert block.results == []
    live_line(block, [[1] * 128] * 3)
    assert block.results == [(1, (2 << 60) | (1 << 59) | (3 << 32))]


def test_segment_ends_drop_after_reset():
    """A training before the first live line after a core reset ends the drop
    with its segment, and the next line is scored."""
    bands = 8
    pixels = [[3000, 10, 20, 30, 40, 50, 60, 70], [100, 900, 80, 70, 60, 50, 40, 30]]
    block = Saguenay([beat for pixel in pixels for beat in pack(pixel)])
    for band in range(bands):
        assert block.ring_write(TARGET_BASE + band, 100 + band) == DONE
    assert block.ring_write(BANDS, bands) == DONE
    assert block.ring_write(ENDMEMBERS, 1) == DONE
    assert block.ring_write(SEGMENT, 2) == DONE
    assert block.ring_write(CONTROL, 1) == DONE
    assert block.replays == 1 and not block.resync
    words = len(block.results)
    live_line(block, [[1] * bands])
    assert len(block.results) == words + 2 and block.results[-1][1] >> 60 == 2


def test_refused_apply_changes_nothing():
    block = Saguenay()
    block.ring_write(BANDS, 8)
    block.ring_write(ENDMEMBERS, 8)
    assert block.ring_write(CONTROL, 1) == REFUSED
    assert block.status_bits() & CONFIG_ERROR
    assert block.bands == 128 and block.endmembers == 16 and block.replays == 0
    block.ring_write(STATUS, CONFIG_ERROR)
    assert not block.status_bits() & CONFIG_ERROR


def test_signed_threshold():
    assert signed32(0xFFFFFFFF) == -1 and signed32(0x7FFFFFFF) == (1 << 31) - 1


# SCENE FILES

def test_scenes_match_generator():
    assert os.path.isdir(CASES), "tests/cases is missing"
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(MODEL_FOLDER, "gen_cases.py"), "--out", folder],
                       check=True, stdout=subprocess.DEVNULL)
        for scene in sorted(os.listdir(folder)):
            comparison = filecmp.dircmp(os.path.join(folder, scene), os.path.join(CASES, scene))
            assert not comparison.left_only and not comparison.right_only, scene
            _, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, scene), os.path.join(CASES, scene),
                                                   comparison.common_files, shallow=False)
            assert mismatch == [] and errors == [], (scene, mismatch, errors)


def test_scene_files_replay_cleanly():
    scenes = sorted(os.listdir(CASES))
    assert scenes, "no scenes in tests/cases"
    for scene in scenes:
        assert run_script(os.path.join(CASES, scene)) == [], scene


def test_sum_saturates_after_each_cycle_of_lanes():
    # The sum passes the s44 limit and comes back: four lanes clamp once after
    # the first word, two lanes clamp after both of its pairs.
    limit = (1 << 43) - 1
    terms = [limit, 5, -5, 0, -10, 0, 0, 0]
    assert word_sum(terms, 4) == limit - 10
    assert word_sum(terms, 2) == limit - 15
    assert word_sum([limit, 1, 2, 3], 2) == word_sum([limit, 1, 2, 3], 4) == limit


def test_two_lane_scenes_match_generator():
    assert os.path.isdir(TWO_LANE_CASES), "tests/cases_two_lane is missing"
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(MODEL_FOLDER, "gen_cases.py"), "--lanes", "2", "--out", folder],
                       check=True, stdout=subprocess.DEVNULL)
        comparison = filecmp.dircmp(folder, TWO_LANE_CASES)
        assert not comparison.left_only and not comparison.right_only, (comparison.left_only, comparison.right_only)
        for entry in sorted(os.listdir(folder)):
            if os.path.isdir(os.path.join(folder, entry)):
                names = sorted(os.listdir(os.path.join(folder, entry)))
                assert names == sorted(os.listdir(os.path.join(TWO_LANE_CASES, entry))), entry
                _, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, entry), os.path.join(TWO_LANE_CASES, entry),
                                                       names, shallow=False)
            else:
                _, mismatch, errors = filecmp.cmpfiles(folder, TWO_LANE_CASES, [entry], shallow=False)
            assert mismatch == [] and errors == [], (entry, mismatch, errors)


def test_two_lane_scene_files_replay_cleanly():
    for scene in sorted(os.listdir(TWO_LANE_CASES)):
        if os.path.isdir(os.path.join(TWO_LANE_CASES, scene)):
            assert run_script(os.path.join(TWO_LANE_CASES, scene), lanes=2) == [], scene


def test_scene_check_catches_a_changed_word():
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "k1")
        shutil.copytree(os.path.join(CASES, "k1"), copy)
        path = os.path.join(copy, "expected.hex")
        with open(path) as handle:
            lines = handle.readlines()
        lines[-3] = "%017x\n" % (int(lines[-3], 16) ^ 1)
        with open(path, "w") as handle:
            handle.writelines(lines)
        assert run_script(copy) != []


if __name__ == "__main__":
    failures = 0
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
            print("pass", name)
        except Exception as error:
            failures += 1
            print("FAIL", name, repr(error))
    print("%d of %d tests failed" % (failures, len(tests)))
    sys.exit(1 if failures else 0)

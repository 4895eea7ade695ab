import argparse
import copy
import os
import random
import shutil
import sys

from saguenay_model import (BANDS, CONFIG_ERROR, CONTROL, DEFAULTS, DONE, ENDMEMBERS, FOUND, HEADER, IDENT,
                            OP_DRAIN, OP_READ, OP_READ_STATUS_BITS, OP_SEND, OP_WAIT_TRAINING, OP_WRITE,
                            OP_WRITE_STATUS, REFLECTORS_VALID, REFUSED, SEGMENT, SEGMENT_ERROR, STATUS,
                            TARGET_BASE, THRESHOLD_HI, THRESHOLD_LO, Saguenay, energy_sum, make_reflector,
                            reflect, reflection_sum, unpack)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# CYCLE ESTIMATE
# These three figures are assumptions for sizing the scenes, not properties of the RTL.
ASSUMED_P_MIN = 10
RING_ACCESS_CYCLES = 35
GENERATOR_CYCLES = 120


def pass_length(bands, lanes):
    words = bands // lanes
    return max(ASSUMED_P_MIN, words + words % 2)


# SYNTHETIC SPECTRA

def library_spectrum(rng, bands, low, high):
    knots = [rng.randrange(low, high) for _ in range(bands // 8 + 2)]
    spectrum = []
    for band in range(bands):
        index, offset = divmod(band, 8)
        spectrum.append((knots[index] * (8 - offset) + knots[index + 1] * offset) // 8)
    return spectrum


def mixture(rng, library, brightness, noise):
    weights = [rng.randrange(0, 1000) for _ in library]
    total = sum(weights) or 1
    pixel = []
    for band in range(len(library[0])):
        value = sum(weight * spectrum[band] for weight, spectrum in zip(weights, library)) // total
        value = value * brightness // 1000 + rng.randint(-noise, noise)
        pixel.append(min(max(value, 0), 4095))
    return pixel


def blend(first, second, share):
    return [(a * (1000 - share) + b * share) // 1000 for a, b in zip(first, second)]


def pack(samples, nibbles=None):
    beats = []
    for word in range(len(samples) // 4):
        beat = 0
        for lane in range(4):
            field = samples[4 * word + lane]
            if nibbles is not None:
                field |= nibbles[4 * word + lane] << 12
            beat |= field << (16 * lane)
        beats.append(beat)
    return beats


def random_nibbles(rng, bands):
    return [rng.randrange(16) for _ in range(bands)]


# SCENE BUILDER

class Scene:
    def __init__(self, name, segment_pixels, lanes=4):
        self.name = name
        self.lanes = lanes
        self.segment = [beat for pixel in segment_pixels for beat in pixel]
        self.segment_pixels = len(segment_pixels)
        self.model = Saguenay(self.segment, lanes)
        self.script = []
        self.lines = []
        self.cycles = 0
        self.live_pixels = 0

    def op(self, code, address=0, data=0):
        self.script.append((code << 24) | (address << 16) | data)

    def write(self, address, data, answer=DONE):
        status = self.model.ring_write(address, data)
        if status != answer:
            raise AssertionError("%s: write 0x%02x answered %d, not %d" % (self.name, address, status, answer))
        self.op(OP_WRITE, address, data)
        if status != DONE:
            self.op(OP_WRITE_STATUS, 0, status << 8)
        self.cycles += RING_ACCESS_CYCLES

    def read(self, address):
        status, value = self.model.ring_read(address)
        assert status == DONE and value is not None
        self.op(OP_READ, address, value)
        self.cycles += RING_ACCESS_CYCLES
        return value

    def check_status(self, bits):
        value = self.model.ring_read(STATUS)[1] & 0x3F
        if value != bits:
            raise AssertionError("%s: STATUS bits 0x%02x, scene expects 0x%02x" % (self.name, value, bits))
        self.op(OP_READ_STATUS_BITS, STATUS, value)
        self.cycles += RING_ACCESS_CYCLES

    def begin(self, rng):
        self.check_status(0x20)
        self.read(IDENT)
        self.write(STATUS, 0x20)
        self.check_status(0x00)
        # The first live line after a core reset is dropped, so every scene opens with one.
        self.send([[(rng.getrandbits(64), 0), (rng.getrandbits(64), 0), (rng.getrandbits(64), 1)]])
        self.drain()

    def load_target(self, samples):
        for band, sample in enumerate(samples):
            self.write(TARGET_BASE + band, sample)

    def configure(self, bands=None, endmembers=None, segment=None, threshold=None):
        if bands is not None:
            self.write(BANDS, bands)
        if endmembers is not None:
            self.write(ENDMEMBERS, endmembers)
        if segment is not None:
            self.write(SEGMENT, segment)
        if threshold is not None:
            self.write(THRESHOLD_LO, threshold & 0xFFFF)
            self.write(THRESHOLD_HI, (threshold >> 16) & 0xFFFF)

    def trial_scores(self, pixels):
        trial = copy.deepcopy(self.model)
        assert trial.control(1) == DONE
        return [trial.score(pixel) for pixel in pixels]

    def apply(self, retrain=False):
        replays = self.model.replays
        trained_before = self.model.rounds
        self.write(CONTROL, 3 if retrain else 1)
        self.op(OP_WAIT_TRAINING)
        model = self.model
        period = pass_length(model.bands, self.lanes)
        words = model.bands // 4
        if model.replays != replays or model.rounds is not trained_before:
            for entry in model.rounds:
                pivot = entry["pivot"]
                self.cycles += self.segment_pixels * max((pivot + 1) * period, 2 * words)
                if entry["energy"]:
                    self.cycles += 2 * (pivot + 1) * period + GENERATOR_CYCLES + 2 * period
        else:
            self.cycles += model.endmembers * (2 * period + 10)

    def send(self, lines):
        """Send lines of (data, last) beats back to back as one script op."""
        beats = [beat for line in lines for beat in line]
        model = self.model
        period = pass_length(model.bands, self.lanes)
        for line in lines:
            scored = model.reflectors_valid and not model.resync
            pixels = len(line) // model.beats_per_pixel
            if scored:
                self.cycles += ((pixels + 1) // 2) * 2 * (model.endmembers + 1) * period
                self.live_pixels += pixels
            else:
                self.cycles += len(line)
            for data, last in line:
                model.live_beat(data, last)
        self.lines.extend(beats)
        self.op(OP_SEND, (len(beats) >> 16) & 0xFF, len(beats) & 0xFFFF)

    def drain(self):
        self.op(OP_DRAIN)

    def finish(self, bits):
        self.check_status(bits)
        self.op(0)

    def files(self):
        expected = [(last << 64) | word for last, word in self.model.results]
        lines = [(last << 64) | data for data, last in self.lines]
        sizes = [len(expected), len(self.segment), len(lines), len(self.script)]
        return {
            "script.hex": hex_text(self.script, 8),
            "segment.hex": hex_text(self.segment, 16),
            "lines.hex": hex_text(lines, 17),
            "expected.hex": hex_text(expected, 17),
            "sizes.hex": hex_text(sizes, 8),
        }, sizes

    def save(self, folder):
        os.makedirs(folder, exist_ok=True)
        files, sizes = self.files()
        for name, text in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        return sizes


def hex_text(values, digits):
    return HEADER + "\n" + "".join("%0*x\n" % (digits, value) for value in values)


def line_of(pixels, partial_beats=()):
    beats = [beat for pixel in pixels for beat in pixel] + list(partial_beats)
    return [(beat, int(index == len(beats) - 1)) for index, beat in enumerate(beats)]


def pick_threshold(scores):
    # A threshold equal to one of the scores checks that the flag compares strictly.
    ordered = sorted(scores)
    return ordered[(len(ordered) * 3) // 5]


def standard_setup(scene, rng, target, bands, endmembers, line_pixels):
    scene.begin(rng)
    scene.load_target(target)
    scene.configure(bands=bands, endmembers=endmembers, segment=scene.segment_pixels)
    scores = scene.trial_scores([unpack(pixel) for pixel in line_pixels])
    threshold = pick_threshold(scores)
    scene.configure(threshold=threshold)
    scene.apply()
    scene.read(FOUND)
    return threshold


# SCENES

def scene_workload(lanes=4):
    rng = random.Random(1001)
    bands = 128
    library = [library_spectrum(rng, bands, 300, 3600) for _ in range(4)]
    target = library_spectrum(rng, bands, 200, 4000)
    segment = [pack(mixture(rng, library, rng.randrange(500, 1000), 24)) for _ in range(20)]
    lines = []
    for _ in range(4):
        pixels = []
        for _ in range(16):
            pixel = mixture(rng, library, rng.randrange(500, 1000), 24)
            if rng.randrange(4) == 0:
                pixel = blend(pixel, target, rng.randrange(200, 600))
            pixels.append(pack(pixel))
        lines.append(pixels)
    scene = Scene("workload", segment, lanes)
    standard_setup(scene, rng, target, bands, 16, [pixel for line in lines for pixel in line])
    scene.check_status(REFLECTORS_VALID)
    scene.send([line_of(pixels) for pixels in lines])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


def scene_training(lanes=4):
    rng = random.Random(1002)
    bands = 128
    library = [library_spectrum(rng, bands, 300, 3000) for _ in range(5)]
    target = library_spectrum(rng, bands, 200, 4000)
    samples = [mixture(rng, library, rng.randrange(400, 800), 30) for _ in range(14)]

    # Pixel 7 is pixel 2 with its bands permuted, so both have the same round-0 energy.
    samples[2] = [min(4095, value * 3 // 2) for value in samples[2]]
    samples[7] = samples[2][64:] + samples[2][:64]

    # Pixels 5 and 9 differ only in bits 15:12, which the arithmetic ignores.
    samples[5] = blend(library[3], library[4], 300)
    samples[9] = list(samples[5])
    nibbles = [None] * 14
    nibbles[9] = random_nibbles(rng, bands)
    nibbles[11] = random_nibbles(rng, bands)
    segment = [pack(pixel, nibble) for pixel, nibble in zip(samples, nibbles)]

    line = [pack(samples[2]), pack(blend(samples[0], target, 400), random_nibbles(rng, bands)),
            pack(samples[5]), pack(mixture(rng, library, 700, 30)), pack(target), pack(samples[13])]
    scene = Scene("training", segment, lanes)
    standard_setup(scene, rng, target, bands, 16, line)
    scene.check_status(REFLECTORS_VALID)
    rounds = scene.model.rounds
    assert rounds[0]["winner"] == 2
    tie_round = next(entry for entry in rounds if entry["winner"] in (5, 9))
    assert tie_round["winner"] == 5
    pivot = tie_round["pivot"]
    twin = reflect(unpack(segment[9]), scene.model.reflectors[:pivot], lanes)
    assert energy_sum(twin, pivot, lanes) == tie_round["energy"]
    scene.send([line_of(line)])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


def scene_bands124(lanes=4):
    rng = random.Random(1003)
    bands = 124
    library = [library_spectrum(rng, bands, 300, 3600) for _ in range(4)]
    target = library_spectrum(rng, bands, 200, 4000)
    segment = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(12)]
    lines = [[pack(mixture(rng, library, 800, 20)) for _ in range(count)] for count in (5, 6)]
    lines[0][3] = pack(blend(unpack(lines[0][3]), target, 500))
    scene = Scene("bands124", segment, lanes)
    standard_setup(scene, rng, target, bands, 16, lines[0] + lines[1])
    scene.send([line_of(pixels) for pixels in lines])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


def scene_bands_min(lanes=4):
    rng = random.Random(1004)
    bands = 4
    target = [rng.randrange(4096) for _ in range(bands)]
    segment = [pack([rng.randrange(4096) for _ in range(bands)]) for _ in range(10)]
    lines = [[pack([rng.randrange(4096) for _ in range(bands)]) for _ in range(count)] for count in (7, 4)]
    scene = Scene("bands_min", segment, lanes)
    standard_setup(scene, rng, target, bands, 3, lines[0] + lines[1])
    assert scene.model.found == 3
    scene.send([line_of(pixels) for pixels in lines])
    scene.drain()

    # LONG LINE
    # A line of 2033 pixels whose highest score is its last, at index 2032
    # (0x7F0), sets bits 4 to 10 of the line word's peak index.
    long_line = [pack([rng.randrange(4096) for _ in range(bands)]) for _ in range(2032)]
    best = max(scene.model.score(unpack(pixel)) for pixel in long_line)
    while True:
        last = pack([rng.randrange(4096) for _ in range(bands)])
        if scene.model.score(unpack(last)) > best:
            break
    long_line.append(last)
    scene.send([line_of(long_line)])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


def scene_flat_first(lanes=4):
    rng = random.Random(1005)
    bands = 128
    library = [library_spectrum(rng, bands, 300, 2500) for _ in range(3)]
    target = library_spectrum(rng, bands, 200, 4000)
    samples = [mixture(rng, library, rng.randrange(500, 900), 20) for _ in range(10)]
    samples[3] = [4095] * bands
    segment = [pack(pixel) for pixel in samples]
    flat = [4095] * bands
    lines = [[pack(flat), pack(samples[0]), pack([2000] * bands), pack(blend(flat, target, 300)),
              pack(mixture(rng, library, 800, 20)), pack([1000] * bands)],
             [pack(blend(samples[5], target, 500)), pack(flat), pack(samples[1]), pack(target),
              pack(mixture(rng, library, 600, 20)), pack(samples[7])]]
    scene = Scene("flat_first", segment, lanes)
    standard_setup(scene, rng, target, bands, 4, lines[0] + lines[1])
    model = scene.model
    assert model.rounds[0]["winner"] == 3
    s = reflection_sum([sample << 7 for sample in flat], model.reflectors[0], lanes)
    assert s >= 1 << 23, "s of the flat pixel must pass the residual range"
    scene.send([line_of(pixels) for pixels in lines])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


def scene_pivot_zero(lanes=4):
    rng = random.Random(1006)
    bands = 32

    # Round 0 winner: bright, band 0 exactly 0.
    first = [rng.randrange(3000, 3800) for _ in range(bands)]
    first[0] = 0
    y = [sample << 7 for sample in first]
    reflector = make_reflector(y, energy_sum(y, 0), 0)
    assert reflector[1] != 0

    # Round 1 winner: band 1 lands exactly on 0 after the first reflector.
    base = [1200 + 60 * band if band < 16 else 3000 - 90 * (band - 16) for band in range(bands)]
    second = None
    for _ in range(20000):
        trial = [min(4095, max(0, value + rng.randint(-40, 40))) for value in base]
        low, high = 0, 4095
        while low < high:
            trial[1] = (low + high) // 2
            if reflect(trial, [reflector])[1] < 0:
                low = trial[1] + 1
            else:
                high = trial[1]
        trial[1] = low
        if reflect(trial, [reflector])[1] == 0:
            second = trial
            break
    assert second is not None, "no pixel found whose pivot reflects to 0"

    samples = [[rng.randrange(0, 500) for _ in range(bands)] for _ in range(10)]
    samples[1] = first
    samples[6] = second
    target = [rng.randrange(4096) for _ in range(bands)]
    segment = [pack(pixel) for pixel in samples]
    line = [pack(first), pack(second), pack(samples[0])] + [pack([rng.randrange(4096) for _ in range(bands)])
                                                           for _ in range(5)]
    scene = Scene("pivot_zero", segment, lanes)
    standard_setup(scene, rng, target, bands, 3, line)
    rounds = scene.model.rounds
    assert rounds[0]["winner"] == 1 and rounds[0]["y"][0] == 0
    assert rounds[1]["winner"] == 6 and rounds[1]["y"][1] == 0
    scene.send([line_of(line)])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


def scene_k1(lanes=4):
    rng = random.Random(1007)
    bands = 64
    library = [library_spectrum(rng, bands, 300, 3600) for _ in range(3)]
    target = library_spectrum(rng, bands, 200, 4000)
    segment = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(8)]
    line = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(6)]
    line[2] = pack(blend(unpack(line[2]), target, 500))
    scene = Scene("k1", segment, lanes)
    standard_setup(scene, rng, target, bands, 1, line)
    scene.send([line_of(line)])
    scene.drain()

    # Retrain with nothing changed: the same endmember and the same scores again.
    scene.apply(retrain=True)
    scene.read(FOUND)
    scene.send([line_of(line)])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


def scene_mid_pass(lanes=4):
    """A 32-band scene with K = 1 and a line of one pixel pair.

    The resets run cuts this pair's passes with three-cycle core resets and
    plays the whole script after each one, so the script is kept short. At
    32 bands a pass has no idle words at either lane count, and the line of
    two pixels has closed before its passes end.
    """
    rng = random.Random(1013)
    bands = 32
    library = [library_spectrum(rng, bands, 300, 3600) for _ in range(3)]
    target = library_spectrum(rng, bands, 200, 4000)
    segment = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(4)]
    line = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(2)]
    line[1] = pack(blend(unpack(line[1]), target, 500))
    scene = Scene("mid_pass", segment, lanes)
    standard_setup(scene, rng, target, bands, 1, line)
    assert scene.model.found == 1
    scene.send([line_of(line)])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


def scene_dark(lanes=4):
    rng = random.Random(1008)
    bands = 32
    segment = [pack([0] * bands) for _ in range(6)]
    target = [rng.randrange(4096) for _ in range(bands)]
    lines = [[pack([rng.randrange(4096) for _ in range(bands)]) for _ in range(5)] for _ in range(2)]
    scene = Scene("dark", segment, lanes)
    standard_setup(scene, rng, target, bands, 4, lines[0] + lines[1])
    assert scene.model.found == 0 and scene.model.replays == 1
    scene.check_status(REFLECTORS_VALID)
    scene.send([line_of(pixels) for pixels in lines])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


def scene_partial(lanes=4):
    rng = random.Random(1009)
    bands = 32
    library = [library_spectrum(rng, bands, 300, 3600) for _ in range(3)]
    target = library_spectrum(rng, bands, 200, 4000)
    segment = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(8)]

    def pixel():
        return pack(mixture(rng, library, rng.randrange(500, 1000), 20))

    scene = Scene("partial", segment, lanes)
    scene.begin(rng)

    # Before any apply no reflector set is valid, and the default 128 bands count the pixels.
    unscored = [pack([rng.randrange(4096) for _ in range(128)]) for _ in range(2)]
    scene.send([line_of(unscored, pixel()[:2])])
    scene.drain()

    lines = [line_of([pixel() for _ in range(4)]),
             line_of([pixel() for _ in range(3)], pixel()[:5]),
             line_of([], pixel()[:2]),
             line_of([], pixel()[:1]),
             line_of([pixel() for _ in range(5)])]
    scored = [beats for line in lines for beats in split_pixels(line, bands // 4)]
    scene.load_target(target)
    scene.configure(bands=bands, endmembers=4, segment=scene.segment_pixels)
    threshold = pick_threshold(scene.trial_scores([unpack(beats) for beats in scored]))
    scene.configure(threshold=threshold)
    scene.apply()
    scene.read(FOUND)
    scene.send(lines)
    scene.drain()

    # LINE PEAKS
    # Scores of exactly -1, 0 and 1 next to equal or greater ones also reach the
    # low bits of the peak comparison.
    model = scene.model
    darker = [pack(shaded(rng, library, target, share)) for share in (300, 200, 250, 150)]
    minus_one = pack(dim_pixel(model, -1))
    plus_one = pack(dim_pixel(model, 1))
    falling = [darker[0], minus_one, darker[1], minus_one, darker[2]]
    rising = [darker[3], pack([0] * bands), plus_one, darker[0]]
    single = [pack(blend(unpack(pixel()), target, 400))]
    scores = [model.score(unpack(beats)) for beats in falling]
    assert max(scores) == -1 and scores.index(-1) == 1 and scores.count(-1) == 2, scores
    scores = [model.score(unpack(beats)) for beats in rising]
    assert scores[0] < 0 and scores[1:3] == [0, 1] and scores[3] < 0, scores
    scene.send([line_of(falling), line_of(rising), line_of(single)])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


def split_pixels(line, width):
    data = [beat for beat, _ in line]
    return [data[start:start + width] for start in range(0, len(data) - width + 1, width)]


def shaded(rng, library, target, share):
    """A background pixel less a share (per mille) of the target, which scores below zero."""
    background = mixture(rng, library, rng.randrange(850, 1000), 20)
    return [max(0, value - sample * share // 1000) for value, sample in zip(background, target)]


def dim_pixel(model, wanted):
    """A pixel of two faint bands whose score is exactly the wanted value."""
    bands = model.bands
    slopes = []
    for band in range(bands):
        unit = [0] * bands
        unit[band] = 64
        slopes.append(model.score(unit) / 64)
    for first in range(bands):
        for second in range(first + 1, bands):
            for a in range(1, 32):
                for b in range(1, 32):
                    if abs(slopes[first] * a + slopes[second] * b - wanted) > 4:
                        continue
                    samples = [0] * bands
                    samples[first] = a
                    samples[second] = b
                    if model.score(samples) == wanted:
                        return samples
    raise AssertionError("no faint pixel scores %d" % wanted)


def scene_reconfig(lanes=4):
    rng = random.Random(1010)
    bands = 64
    library = [library_spectrum(rng, bands, 300, 3600) for _ in range(4)]
    first_target = library_spectrum(rng, bands, 200, 4000)
    second_target = library_spectrum(rng, bands, 200, 4000)
    segment = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(10)]
    line = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(6)]
    line[1] = pack(blend(unpack(line[1]), first_target, 500))
    line[4] = pack(blend(unpack(line[4]), second_target, 500))
    samples = [unpack(pixel) for pixel in line]
    scene = Scene("reconfig", segment, lanes)
    scene.begin(rng)
    for address in (BANDS, ENDMEMBERS, SEGMENT, THRESHOLD_LO, THRESHOLD_HI):
        scene.read(address)

    # First training, K = 5
    scene.load_target(first_target)
    scene.configure(bands=bands, endmembers=5, segment=10)
    scene.configure(threshold=pick_threshold(scene.trial_scores(samples)))
    for address in (BANDS, ENDMEMBERS, SEGMENT, THRESHOLD_LO, THRESHOLD_HI, TARGET_BASE + 5):
        scene.read(address)
    scene.apply()
    scene.read(FOUND)
    scene.check_status(REFLECTORS_VALID)
    scene.send([line_of(line)])
    scene.drain()

    # Refused applies change nothing
    for staged_bands, staged_endmembers in ((64, 17), (62, 5), (8, 8)):
        scene.configure(bands=staged_bands, endmembers=staged_endmembers)
        scene.write(CONTROL, 1, answer=REFUSED)
        scene.check_status(REFLECTORS_VALID | CONFIG_ERROR)
        scene.write(STATUS, CONFIG_ERROR)
    scene.read(FOUND)

    # Second training, K = 2, with a segment one pixel short of SEGMENT
    scene.configure(bands=bands, endmembers=2, segment=11)
    scene.apply()
    scene.read(FOUND)
    scene.check_status(REFLECTORS_VALID | SEGMENT_ERROR)
    scene.write(STATUS, SEGMENT_ERROR)
    scene.send([line_of(line)])
    scene.drain()

    # New target and a negative threshold, no training
    replays = scene.model.replays
    scene.load_target(second_target)
    scene.configure(threshold=-(1 << 20))
    scene.apply()
    assert scene.model.replays == replays
    scene.read(FOUND)
    scene.send([line_of(line)])
    scene.drain()

    # Threshold alone
    scene.configure(threshold=pick_threshold([scene.model.score(pixel) for pixel in samples]))
    scene.apply()
    assert scene.model.replays == replays
    scene.send([line_of(line)])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


# PHASE SCENES
# Small scenes that later phases of some bench runs load after the run's own
# checks. The phases that time ring accesses repeat the steps of a scene, so
# such a scene gives the expected blocks of each step once.

def race_data(rng, segment_pixels, line_pixels, bands=16):
    library = [library_spectrum(rng, bands, 300, 3600) for _ in range(3)]
    target = library_spectrum(rng, bands, 200, 4000)
    segment = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(segment_pixels)]
    line = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(line_pixels)]
    line[-1] = pack(blend(unpack(line[-1]), target, 500))
    return target, segment, line


def scene_apply_after_reset(lanes=4):
    """An apply written after a core reset before any live line has been sent.

    The resets run plays this script after a core reset with no traffic, and
    again after core resets in a line, in a held line and in a segment.
    """
    rng = random.Random(1014)
    target, segment, line = race_data(rng, 4, 5)
    scene = Scene("apply_after_reset", segment, lanes)
    scene.check_status(DEFAULTS)
    scene.load_target(target)
    scene.configure(bands=16, endmembers=3, segment=4)
    scene.configure(threshold=pick_threshold(scene.trial_scores([unpack(pixel) for pixel in line])))
    scene.apply()
    assert scene.model.found == 3 and not scene.model.resync
    scene.read(FOUND)
    scene.check_status(REFLECTORS_VALID | DEFAULTS)
    scene.send([line_of(line)])
    scene.drain()
    scene.finish(REFLECTORS_VALID | DEFAULTS)
    return scene


def scene_apply_in_training(lanes=4):
    """A training on a six-pixel segment, an apply with nothing changed, and
    a three-pixel line.

    The training run writes the second apply and sends the line once between
    the first two rounds of the training, where the line is not scored, and
    sends it again after the copy.
    """
    rng = random.Random(1015)
    target, segment, line = race_data(rng, 6, 3)
    scene = Scene("apply_in_training", segment, lanes)
    standard_setup(scene, rng, target, 16, 3, line)
    assert scene.model.found == 3
    replays = scene.model.replays
    scene.write(CONTROL, 1)
    assert scene.model.replays == replays
    scene.check_status(REFLECTORS_VALID)
    scene.send([line_of(line)])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


def scene_threshold_at_line(lanes=4):
    """Threshold changes applied after a whole line has been sent.

    A four-pixel line is sent, the threshold is changed and applied, and the
    line is sent again: from 0x7FFFFFFF (nothing flagged) to 0x80000000
    (everything flagged) and back, with a plain apply and with a retrain.
    The partial run holds the results back from the first send to the copy.
    Four score words fill the result packer's score queue, so every pixel of
    the line has finished and the copy is made while all its words wait.
    """
    rng = random.Random(1016)
    target, segment, line = race_data(rng, 4, 4)
    scene = Scene("threshold_at_line", segment, lanes)
    scene.begin(rng)
    scene.load_target(target)
    scene.configure(bands=16, endmembers=3, segment=4, threshold=0x7FFFFFFF)
    scene.apply()
    scene.read(FOUND)
    for threshold, retrain in ((-(1 << 31), False), (0x7FFFFFFF, False), (-(1 << 31), True), (0x7FFFFFFF, True)):
        scene.send([line_of(line)])
        scene.configure(threshold=threshold)
        scene.apply(retrain=retrain)
        scene.send([line_of(line)])
        scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


TARGET_RACE_BANDS = (2, 7, 12)


def scene_apply_target_race(lanes=4):
    """Applies and target writes at the raw target read, on a one-pixel line.

    After the training (K = 1) on the first target and a line, a second
    target is applied and the line is sent again. Three routes follow, each
    of which first writes the second target's values back: two applies,
    three target writes and the line; two retrains, the same writes and the
    line; one apply, a write of band 15 and the line. Every line after the
    second target is scored with it, since each route's writes come after
    the applies that read it. The reconfig run repeats each route with the
    second access timed against the raw target read, and writes the values
    back before each step.
    """
    rng = random.Random(1017)
    bands = 16
    target, segment, line = race_data(rng, 4, 1, bands)
    second = library_spectrum(rng, bands, 200, 4000)
    scene = Scene("apply_target_race", segment, lanes)
    standard_setup(scene, rng, target, bands, 1, line)
    scene.send([line_of(line)])
    scene.drain()
    scene.load_target(second)
    scene.apply()
    words = len(scene.model.results)
    scene.send([line_of(line)])
    scene.drain()
    scored = scene.model.results[words:]

    # FIRST ROUTE: A TARGET-ONLY REFLECTION
    for band in TARGET_RACE_BANDS:
        scene.write(TARGET_BASE + band, second[band])
    replays = scene.model.replays
    scene.write(CONTROL, 1)
    scene.write(CONTROL, 1)
    for band in TARGET_RACE_BANDS:
        scene.write(TARGET_BASE + band, 4095 - second[band])
    assert scene.model.replays == replays
    words = len(scene.model.results)
    scene.send([line_of(line)])
    scene.drain()
    assert scene.model.results[words:] == scored

    # SECOND ROUTE: TWO RETRAINS
    for band in TARGET_RACE_BANDS:
        scene.write(TARGET_BASE + band, second[band])
    scene.apply(retrain=True)
    scene.apply(retrain=True)
    assert scene.model.replays == replays + 2
    for band in TARGET_RACE_BANDS:
        scene.write(TARGET_BASE + band, 4095 - second[band])
    words = len(scene.model.results)
    scene.send([line_of(line)])
    scene.drain()
    assert scene.model.results[words:] == scored

    # ONE WRITE AT THE READ
    for band in TARGET_RACE_BANDS:
        scene.write(TARGET_BASE + band, second[band])
    scene.write(CONTROL, 1)
    scene.write(TARGET_BASE + bands - 1, 4095 - second[bands - 1])
    words = len(scene.model.results)
    scene.send([line_of(line)])
    scene.drain()
    assert scene.model.results[words:] == scored
    scene.finish(REFLECTORS_VALID)
    return scene


def scene_apply_merge_race(lanes=4):
    """Accesses at a copy and at a segment count, on a one-pixel line.

    After the training (K = 1): the line with an apply after it and a
    retrain apply, which trains once; the line again with a write of
    THRESHOLD_HI after its apply, which changes only the staged value, the
    line once more and the old value written back; last a segment length one
    pixel longer than the segment, a retrain that sets SEGMENT_ERROR and a
    STATUS write that clears it. The k1 run repeats these steps with the
    second access timed against the copy or the segment count.
    """
    rng = random.Random(1018)
    target, segment, line = race_data(rng, 4, 1)
    scene = Scene("apply_merge_race", segment, lanes)
    threshold = standard_setup(scene, rng, target, 16, 1, line)

    # MERGE AT THE COPY
    replays = scene.model.replays
    scene.send([line_of(line)])
    scene.write(CONTROL, 1)
    scene.apply(retrain=True)
    assert scene.model.replays == replays + 1
    scene.read(FOUND)

    # STAGED WRITE AT THE COPY
    scene.send([line_of(line)])
    scene.write(CONTROL, 1)
    scene.write(THRESHOLD_HI, 0x8000)
    scene.send([line_of(line)])
    scene.drain()
    scene.write(THRESHOLD_HI, (threshold >> 16) & 0xFFFF)

    # STATUS WRITE AT THE SEGMENT COUNT
    scene.configure(segment=5)
    scene.apply()
    assert scene.model.replays == replays + 1
    scene.apply(retrain=True)
    scene.check_status(REFLECTORS_VALID | SEGMENT_ERROR)
    scene.write(STATUS, SEGMENT_ERROR)
    scene.check_status(REFLECTORS_VALID)
    scene.finish(REFLECTORS_VALID)
    return scene


# SCENES OUTSIDE THE BENCH'S RUNS
# These scenes are run by the project's own checks, not by the bench's runs,
# and are written to a folder of their own (--out).

def scene_peak_high(lanes=4):
    """A 4-band line of 63,489 pixels whose highest score is its last.

    The peak index is 63,488 (0xF800), so bits 11 to 15 of the line word's
    peak index are all set. Only a 4-band pixel (one beat) lets the line fit
    the frame-buffer model's 65,536 beats with the opening line, and K = 1
    keeps the run near a million cycles.
    """
    rng = random.Random(1011)
    bands = 4
    target = [rng.randrange(4096) for _ in range(bands)]
    segment = [pack([rng.randrange(4096) for _ in range(bands)]) for _ in range(6)]
    line = [pack([rng.randrange(4096) for _ in range(bands)]) for _ in range(0xF800)]
    scene = Scene("peak_high", segment, lanes)
    standard_setup(scene, rng, target, bands, 1, line[:64])
    best = max(scene.model.score(unpack(pixel)) for pixel in line)
    while True:
        last = pack([rng.randrange(4096) for _ in range(bands)])
        if scene.model.score(unpack(last)) > best:
            break
    line.append(last)
    scene.send([line_of(line)])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


EXTRA_SCENES = {
    "peak_high": scene_peak_high,
}


SCENES = {
    "workload": scene_workload,
    "training": scene_training,
    "bands124": scene_bands124,
    "bands_min": scene_bands_min,
    "flat_first": scene_flat_first,
    "pivot_zero": scene_pivot_zero,
    "k1": scene_k1,
    "mid_pass": scene_mid_pass,
    "dark": scene_dark,
    "partial": scene_partial,
    "reconfig": scene_reconfig,
    "apply_after_reset": scene_apply_after_reset,
    "apply_in_training": scene_apply_in_training,
    "threshold_at_line": scene_threshold_at_line,
    "apply_target_race": scene_apply_target_race,
    "apply_merge_race": scene_apply_merge_race,
}


# TWO-LANE SCENES
# At two lanes a sum saturates after every two bands, so a scene can end
# differently. Only the scenes whose files differ from the four-lane ones are
# written, each as a whole folder, and the two-lane design description points
# their runs at them. Scenes of the two-lane runs alone are always written.
TWO_LANE_NOTE = """Generated by model/gen_cases.py --lanes 2; do not edit.

Each folder here is a bench scene whose files at two lanes differ from its
folder in tests/cases, or a scene that only the two-lane runs use, and the
two-lane design description gives that scene's runs +cases= for this
folder. The other scenes end the same at both lane counts and are run from
tests/cases.

Scenes that differ at two lanes: %s
Scenes of the two-lane runs alone: %s
"""


def scene_resets(lanes=2):
    """The k1 scene with a line of 24 pixels whose highest score is pixel 1.

    The resets run lands its core reset two thirds into the first resent
    line, counted in beats. At two lanes a pixel takes twice the cycles, so
    in the six-pixel k1 line no score has left by then; here about a dozen
    pixels have, and the peak past pixel 0 is among them.
    """
    rng = random.Random(1012)
    bands = 64
    library = [library_spectrum(rng, bands, 300, 3600) for _ in range(3)]
    target = library_spectrum(rng, bands, 200, 4000)
    segment = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(8)]
    line = [pack(mixture(rng, library, rng.randrange(500, 1000), 20)) for _ in range(24)]
    line[1] = pack(blend(unpack(line[1]), target, 500))
    scene = Scene("resets", segment, lanes)
    standard_setup(scene, rng, target, bands, 1, line)
    scores = [scene.model.score(unpack(pixel)) for pixel in line]
    assert scores.index(max(scores)) == 1, scores
    scene.send([line_of(line)])
    scene.drain()

    scene.apply(retrain=True)
    scene.read(FOUND)
    scene.send([line_of(line)])
    scene.drain()
    scene.finish(REFLECTORS_VALID)
    return scene


TWO_LANE_SCENES = {
    "resets": scene_resets,
}


def differing_scenes(names):
    """Names of the scenes whose files at two lanes differ from four lanes, with the two-lane scenes."""
    differing = {}
    for name in names:
        four, _ = SCENES[name](4).files()
        two = SCENES[name](2)
        if two.files()[0] != four:
            differing[name] = two
    return differing


def write_two_lane(folder, names):
    bench_names = [name for name in names if name in SCENES]
    own_names = [name for name in names if name in TWO_LANE_SCENES]
    differing = differing_scenes(bench_names)
    os.makedirs(folder, exist_ok=True)
    for name in bench_names:
        if name not in differing and os.path.isdir(os.path.join(folder, name)):
            shutil.rmtree(os.path.join(folder, name))
    for name, scene in differing.items():
        scene.save(os.path.join(folder, name))
    for name in own_names:
        TWO_LANE_SCENES[name](2).save(os.path.join(folder, name))
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write(TWO_LANE_NOTE % (", ".join(sorted(differing)) or "none",
                                      ", ".join(sorted(TWO_LANE_SCENES)) or "none"))
    for name in bench_names:
        print("%-17s %s" % (name, "differs at two lanes, written" if name in differing else "same at two lanes"))
    for name in own_names:
        print("%-17s %s" % (name, "two-lane runs alone, written"))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the test scenes from the reference model.")
    parser.add_argument("--out", default=None,
                        help="folder of the scenes; tests/cases, or tests/cases_two_lane with --lanes 2")
    parser.add_argument("--lanes", type=int, choices=(4, 2), default=4,
                        help="with 2, write only the bench scenes whose two-lane files differ")
    parser.add_argument("scenes", nargs="*", default=None,
                        help="scenes to write; by default the bench's (%s), with --lanes 2 also %s; "
                             "also %s" % (", ".join(SCENES), ", ".join(TWO_LANE_SCENES), ", ".join(EXTRA_SCENES)))
    arguments = parser.parse_args()
    if arguments.lanes == 2:
        names = arguments.scenes or list(SCENES) + list(TWO_LANE_SCENES)
        unknown = [name for name in names if name not in SCENES and name not in TWO_LANE_SCENES]
        if unknown:
            parser.error("at two lanes only the bench's scenes and %s are written, not %s" % (
                ", ".join(TWO_LANE_SCENES), ", ".join(unknown)))
        return write_two_lane(arguments.out or os.path.join(REPOSITORY, "tests", "cases_two_lane"), names)
    out = arguments.out or os.path.join(REPOSITORY, "tests", "cases")
    print("%-17s %5s %3s %4s %5s %6s %7s %7s %5s %4s %9s" % (
        "scene", "bands", "K", "seg", "live", "found", "words", "beats", "ops", "rep", "cycles"))
    for name in arguments.scenes or list(SCENES):
        scene = {**SCENES, **EXTRA_SCENES}[name]()
        words, segment_beats, line_beats, ops = scene.save(os.path.join(out, name))
        print("%-17s %5d %3d %4d %5d %6d %7d %7d %5d %4d %9d" % (
            name, scene.model.bands, scene.model.endmembers, scene.segment_pixels, scene.live_pixels,
            scene.model.found, words, segment_beats + line_beats, ops, scene.model.replays, scene.cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())

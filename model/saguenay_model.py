import math
import os
import sys

# REGISTER MAP
IDENT = 0x00
CONTROL = 0x01
STATUS = 0x02
BANDS = 0x03
ENDMEMBERS = 0x04
SEGMENT = 0x05
THRESHOLD_LO = 0x06
THRESHOLD_HI = 0x07
FOUND = 0x08
TARGET_BASE = 0x80

IDENT_VALUE = 0x5A61
STAGED_RESET = {BANDS: 128, ENDMEMBERS: 16, SEGMENT: 1024, THRESHOLD_LO: 0xFFFF, THRESHOLD_HI: 0x7FFF}

# RING RESPONSE STATUS
DONE = 0
NOT_READY = 1
REFUSED = 2
BUSY = 3

# STATUS BITS
APPLY_PENDING = 1 << 0
TRAINING = 1 << 1
REFLECTORS_VALID = 1 << 2
CONFIG_ERROR = 1 << 3
SEGMENT_ERROR = 1 << 4
DEFAULTS = 1 << 5
STICKY_BITS = CONFIG_ERROR | SEGMENT_ERROR | DEFAULTS

# RESULT WORD TYPES
SCORE_WORD = 0x1
LINE_WORD = 0x2
MEMBER_WORD = 0x3


# NARROWING

def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def isqrt(value):
    return math.isqrt(value)


def reciprocal(value):
    return (1 << 48) // value


# SWEEPS

def word_sum(terms, lanes=4):
    """Sum of the terms in band order, saturated to s44 after each cycle's bands (one per lane)."""
    acc = 0
    for first in range(0, len(terms), lanes):
        acc = sat(acc + sum(terms[first:first + lanes]), 44)
    return acc


def reflection_sum(y, u, lanes=4):
    acc = word_sum([y[band] * u[band] for band in range(len(y))], lanes)
    return sat(rnd(acc, 14), 25)


def update(y, s, u):
    return [sat(rnd(y[band] * (1 << 15) - s * u[band], 15), 24) for band in range(len(y))]


def energy_sum(y, mask_start, lanes=4):
    terms = []
    for band in range(len(y)):
        operand = sat(rnd(y[band], 1), 23)
        terms.append(operand * operand if band >= mask_start else 0)
    return word_sum(terms, lanes)


def score_sum(y, target, mask_start, lanes=4):
    terms = [y[band] * target[band] if band >= mask_start else 0 for band in range(len(y))]
    acc = word_sum(terms, lanes)
    return sat(rnd(acc, 6), 32)


def reflect(samples, reflectors, lanes=4):
    """Residual on Q7 after passes 0 to len(reflectors), before the last sum."""
    y = [sample << 7 for sample in samples]
    if not reflectors:
        return y
    s = reflection_sum(y, reflectors[0], lanes)
    for index, u in enumerate(reflectors):
        y = update(y, s, u)
        if index + 1 < len(reflectors):
            s = reflection_sum(y, reflectors[index + 1], lanes)
    return y


# GENERATOR AND TARGET

def make_reflector(y, energy, pivot):
    root = isqrt(energy)
    v = [0] * len(y)
    for band in range(pivot + 1, len(y)):
        v[band] = y[band]
    if y[pivot] >= 0:
        v[pivot] = y[pivot] + 2 * root
    else:
        v[pivot] = y[pivot] - 2 * root
    norm_square = 8 * energy + 4 * abs(y[pivot]) * root
    norm = isqrt(norm_square)
    inverse = reciprocal(norm)
    return [sat(rnd(component * inverse, 33), 16) for component in v]


def initial_target(raw_target):
    return [rnd(sample, 1) for sample in raw_target]


def reflect_target(target, u, lanes=4):
    y = [value << 8 for value in target]
    s = reflection_sum(y, u, lanes)
    y = update(y, s, u)
    return [sat(rnd(value, 8), 16) for value in y]


# WORDS

def unpack(beats):
    samples = []
    for beat in beats:
        for lane in range(4):
            samples.append((beat >> (16 * lane)) & 0xFFF)
    return samples


def score_word(index, score, flagged):
    return (SCORE_WORD << 60) | (int(flagged) << 56) | (index << 32) | (score & 0xFFFFFFFF)


def line_word(pixels, flagged, scored, partial, peak=0):
    return ((LINE_WORD << 60) | (int(not scored) << 59) | (int(partial) << 58) | (pixels << 32) | (peak << 16)
            | flagged)


def member_word(number, energy):
    return (MEMBER_WORD << 60) | (number << 48) | energy


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


class Saguenay:
    """Port-level model of the block, with training carried out at the copy.

    lanes is the datapath's lane count (LANES of the RTL, 4 or 2), which sets
    how many products each saturating step of a sum adds.
    """

    def __init__(self, segment_beats=(), lanes=4):
        if lanes not in (2, 4):
            raise ValueError("lanes must be 2 or 4, not %r" % lanes)
        self.lanes = lanes
        self.segment_beats = list(segment_beats)
        self.raw_target = [None] * 128
        self.results = []
        self.replays = 0
        self.rounds = []
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.staged = dict(STAGED_RESET)
        self.active = dict(STAGED_RESET)
        self.status = DEFAULTS
        self.reflectors = []
        self.reflected_target = []
        self.found = 0
        self.reflectors_valid = False
        self.target_written = False
        self.apply_pending = False
        self.pending_retrain = False
        self.resync = True
        self.line_open = False
        self.pixel_beats = []

    # ACTIVE CONFIGURATION

    @property
    def bands(self):
        return self.active[BANDS]

    @property
    def endmembers(self):
        return self.active[ENDMEMBERS]

    @property
    def threshold(self):
        return signed32((self.active[THRESHOLD_HI] << 16) | self.active[THRESHOLD_LO])

    @property
    def beats_per_pixel(self):
        return self.bands // 4

    def staged_in_range(self):
        bands = self.staged[BANDS]
        endmembers = self.staged[ENDMEMBERS]
        if bands % 4 != 0 or bands < 4 or bands > 128:
            return False
        if endmembers < 1 or endmembers > min(16, bands - 1):
            return False
        return self.staged[SEGMENT] >= 1

    # REGISTER RING

    def ring_write(self, address, data):
        data &= 0xFFFF
        if address in STAGED_RESET:
            if self.apply_pending:
                return BUSY
            self.staged[address] = data
            return DONE
        if address >= TARGET_BASE:
            if self.apply_pending:
                return BUSY
            self.raw_target[address - TARGET_BASE] = data
            self.target_written = True
            return DONE
        if address == STATUS:
            self.status &= ~(data & STICKY_BITS)
            return DONE
        if address == CONTROL:
            return self.control(data)
        return REFUSED

    def ring_read(self, address):
        if address == IDENT:
            return DONE, IDENT_VALUE
        if address == STATUS:
            return DONE, self.status_bits()
        if address == FOUND:
            return DONE, self.found
        if address in STAGED_RESET:
            return DONE, self.staged[address]
        if address >= TARGET_BASE:
            return DONE, self.raw_target[address - TARGET_BASE]
        return REFUSED, 0

    def status_bits(self):
        bits = self.status
        if self.apply_pending:
            bits |= APPLY_PENDING
        if self.reflectors_valid:
            bits |= REFLECTORS_VALID
        return bits

    # APPLY

    def control(self, data):
        if not data & 1:
            return DONE
        retrain = bool(data & 2)
        if self.apply_pending:
            self.pending_retrain |= retrain
            return DONE
        if not self.staged_in_range():
            self.status |= CONFIG_ERROR
            return REFUSED
        self.apply_pending = True
        self.pending_retrain = retrain
        if not self.line_open:
            self.copy()
        return DONE

    def copy(self):
        previous = dict(self.active)
        self.active = dict(self.staged)
        self.apply_pending = False
        changed = previous[BANDS] != self.bands or previous[ENDMEMBERS] != self.endmembers
        if changed or self.pending_retrain or not self.reflectors_valid:
            self.train()
        elif self.target_written:
            self.reflect_target_alone()
        self.target_written = False
        self.pending_retrain = False

    # TRAINING

    def replay(self):
        # The beats of a requested segment are kept even while live beats are
        # still dropped after a core reset, and its pixel_last ends the drop.
        self.resync = False
        self.replays += 1
        width = self.beats_per_pixel
        pixels = []
        for start in range(0, len(self.segment_beats) - width + 1, width):
            pixels.append(self.segment_beats[start:start + width])
        if len(pixels) != self.active[SEGMENT]:
            self.status |= SEGMENT_ERROR
        return pixels

    def raw_target_samples(self):
        samples = self.raw_target[:self.bands]
        if None in samples:
            raise ValueError("target band %d used before it was written" % samples.index(None))
        return [sample & 0xFFF for sample in samples]

    def train(self):
        self.reflectors_valid = False
        self.reflectors = []
        self.rounds = []
        target = initial_target(self.raw_target_samples())
        for pivot in range(self.endmembers):
            pixels = self.replay()
            best_energy = 0
            best_index = None
            best_y = None
            for index, beats in enumerate(pixels):
                y = reflect(unpack(beats), self.reflectors, self.lanes)
                energy = energy_sum(y, pivot, self.lanes)
                if best_index is None or energy > best_energy:
                    best_energy = energy
                    best_index = index
                    best_y = y
            self.rounds.append({"pivot": pivot, "winner": best_index, "energy": best_energy, "y": best_y})
            if best_energy == 0:
                break
            u = make_reflector(best_y, best_energy, pivot)
            self.reflectors.append(u)
            target = reflect_target(target, u, self.lanes)
            self.emit_member(pivot + 1, best_energy, pixels[best_index])
        self.found = len(self.reflectors)
        while len(self.reflectors) < self.endmembers:
            self.reflectors.append([0] * self.bands)
        self.reflected_target = target
        self.reflectors_valid = True

    def reflect_target_alone(self):
        target = initial_target(self.raw_target_samples())
        for u in self.reflectors:
            target = reflect_target(target, u, self.lanes)
        self.reflected_target = target

    def emit_member(self, number, energy, beats):
        self.results.append((0, member_word(number, energy)))
        for index, beat in enumerate(beats):
            self.results.append((int(index == len(beats) - 1), beat))

    # DETECTION

    def score(self, samples):
        y = reflect(samples, self.reflectors, self.lanes)
        return score_sum(y, self.reflected_target, self.found, self.lanes)

    def live_beat(self, data, last):
        if self.resync:
            if last:
                self.resync = False
            return
        if not self.line_open:
            self.line_open = True
            self.line_scored = self.reflectors_valid
            self.line_pixels = 0
            self.line_flagged = 0
            self.line_peak = None
            self.pixel_beats = []
        self.pixel_beats.append(data)
        if len(self.pixel_beats) == self.beats_per_pixel:
            if self.line_scored:
                value = self.score(unpack(self.pixel_beats))
                flagged = value > self.threshold
                self.line_flagged += int(flagged)
                if self.line_peak is None or value > self.line_peak[0]:
                    self.line_peak = (value, self.line_pixels)
                self.results.append((0, score_word(self.line_pixels, value, flagged)))
            self.line_pixels += 1
            self.pixel_beats = []
        if last:
            partial = len(self.pixel_beats) > 0
            peak = 0 if self.line_peak is None else self.line_peak[1]
            self.results.append((1, line_word(self.line_pixels, self.line_flagged, self.line_scored, partial, peak)))
            self.line_open = False
            self.pixel_beats = []
            if self.apply_pending:
                self.copy()


# SCENE FILES

HEADER = "// generated by model/gen_cases.py; do not edit"

OP_END = 0x00
OP_WRITE = 0x01
OP_WAIT_TRAINING = 0x02
OP_SEND = 0x03
OP_DRAIN = 0x04
OP_READ = 0x05
OP_WRITE_STATUS = 0x06
OP_READ_STATUS_BITS = 0x07


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            values.append(int(text, 16))
    return values


def run_script(folder, lanes=4):
    """Replay a scene folder through the model and list every disagreement."""
    script = read_hex(os.path.join(folder, "script.hex"))
    segment = read_hex(os.path.join(folder, "segment.hex"))
    lines = read_hex(os.path.join(folder, "lines.hex"))
    expected = read_hex(os.path.join(folder, "expected.hex"))
    sizes = read_hex(os.path.join(folder, "sizes.hex"))
    errors = []
    block = Saguenay(segment, lanes)
    next_line = 0
    last_status = None
    ended = False
    for position, op in enumerate(script):
        code = op >> 24
        address = (op >> 16) & 0xFF
        data = op & 0xFFFF
        if code == OP_END:
            ended = True
            break
        if last_status not in (None, DONE) and code != OP_WRITE_STATUS:
            errors.append("op %d: write answered %d with no status check" % (position - 1, last_status))
        if code != OP_WRITE_STATUS:
            last_status = None
        if code == OP_WRITE:
            last_status = block.ring_write(address, data)
        elif code == OP_WRITE_STATUS:
            wanted = (op >> 8) & 0xF
            if last_status != wanted:
                errors.append("op %d: write answered %s, script wants %d" % (position, last_status, wanted))
            last_status = None
        elif code == OP_READ:
            status, value = block.ring_read(address)
            if status != DONE or value != data:
                errors.append("op %d: read 0x%02x gave %s/%s, script wants 0x%04x" % (position, address, status, value, data))
        elif code == OP_READ_STATUS_BITS:
            status, value = block.ring_read(address)
            if status != DONE or (value & 0x3F) != data:
                errors.append("op %d: status bits 0x%02x, script wants 0x%02x" % (position, value & 0x3F, data))
        elif code == OP_SEND:
            count = op & 0xFFFFFF
            for value in lines[next_line:next_line + count]:
                block.live_beat(value & ((1 << 64) - 1), value >> 64)
            if next_line + count > len(lines):
                errors.append("op %d: sends past the end of lines.hex" % position)
            next_line += count
        elif code not in (OP_WAIT_TRAINING, OP_DRAIN):
            errors.append("op %d: unknown code 0x%02x" % (position, code))
    if not ended:
        errors.append("script has no end op")
    if next_line != len(lines):
        errors.append("script sends %d of %d live beats" % (next_line, len(lines)))
    produced = [(last << 64) | word for last, word in block.results]
    if produced != expected:
        first = next((index for index, pair in enumerate(zip(produced, expected)) if pair[0] != pair[1]),
                     min(len(produced), len(expected)))
        errors.append("result words differ from word %d (model %d words, file %d)" % (first, len(produced), len(expected)))
    if sizes != [len(expected), len(segment), len(lines), len(script)]:
        errors.append("sizes.hex %s disagrees with the files" % sizes)
    return errors


def main(arguments):
    lanes = 4
    if arguments[:1] == ["--lanes"] and len(arguments) > 1:
        lanes = int(arguments[1])
        arguments = arguments[2:]
    if not arguments or lanes not in (2, 4):
        print("usage: saguenay_model.py [--lanes 4|2] SCENE_FOLDER...")
        return 2
    failed = 0
    for folder in arguments:
        errors = run_script(folder, lanes)
        for error in errors:
            print("%s: %s" % (folder, error))
        print("%s %s" % ("FAIL" if errors else "PASS", folder))
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

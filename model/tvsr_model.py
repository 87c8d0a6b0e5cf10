# TVSR reference model

import numpy as np

ITERATIONS = 8
KNOT_COUNT = 17

STRIPE_PITCH = 224
STRIPE_OVERLAP = 16
STRIPE_INPUT_COLUMNS = 128
BEATS_PER_ROW = 32
SAMPLES_PER_BEAT = 4

SAMPLE_MAX = 1023
ESTIMATE_MAX = 4095
SEGMENT_COUNT = 16
SHIFT_LIMIT = 8

EVEN_OFFSETS = (-2, -1, 0, 1)
EVEN_COEFFICIENTS = (-3, 29, 111, -9)
ODD_OFFSETS = (-1, 0, 1, 2)
ODD_COEFFICIENTS = (-9, 111, 29, -3)

ADDRESS_CTRL = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_IRQ_ENABLE = 0x008
ADDRESS_Y_WIDTH = 0x010
ADDRESS_Y_HEIGHT = 0x014
ADDRESS_C_WIDTH = 0x018
ADDRESS_C_HEIGHT = 0x01C
ADDRESS_WEIGHT_SHIFT = 0x020
ADDRESS_KNOT = 0x040
ADDRESS_ITER = 0x100
ADDRESS_ID = 0x1FC

ID_VALUE = 0x54565352

STATUS_TLAST_ERR = 0x1
STATUS_TUSER_ERR = 0x2
STATUS_DROP_ERR = 0x4


def knot_address(index):
    return ADDRESS_KNOT + 4 * index


def iter_address(index):
    return ADDRESS_ITER + 4 * index


def iter_word(step_smooth, step_fidelity, clip):
    return (clip & 0xFFF) << 16 | (step_fidelity & 0xFF) << 8 | (step_smooth & 0xFF)


# Signed shifts floor in Python and numpy, which makes this round half up.
def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# Stripe geometry

def stripe_count(width):
    return -(-width // STRIPE_PITCH)


def stripe_widths(width):
    count = stripe_count(width)
    last = width - STRIPE_PITCH * (count - 1)
    return [STRIPE_PITCH] * (count - 1) + [last]


def cut_stripes(plane, width):
    plane = np.asarray(plane, dtype=np.int64)
    input_width = width // 2

    # replicate columns beyond the frame
    stripes = []
    for stripe in range(stripe_count(width)):
        first = STRIPE_PITCH // 2 * stripe - STRIPE_OVERLAP // 2
        columns = np.clip(np.arange(first, first + STRIPE_INPUT_COLUMNS), 0, input_width - 1)
        stripes.append(plane[:, columns])
    return stripes


# Bicubic feeder

# interpolator taps, replicated at both ends
def _taps(length):
    output = np.arange(2 * length)
    base = output >> 1
    odd = (output & 1).astype(bool)
    offsets = np.where(odd[:, None], np.array(ODD_OFFSETS), np.array(EVEN_OFFSETS))
    coefficients = np.where(odd[:, None], np.array(ODD_COEFFICIENTS), np.array(EVEN_COEFFICIENTS))
    indices = np.clip(base[:, None] + offsets, 0, length - 1)
    return indices, coefficients.astype(np.int64)


# exact sum before rounding
def feeder_exact(stripe_input):
    samples = np.asarray(stripe_input, dtype=np.int64)
    input_rows, input_columns = samples.shape

    # filter columns vertically
    row_index, row_coefficient = _taps(input_rows)
    vertical = np.einsum("ok,okc->oc", row_coefficient, samples[row_index])

    # filter rows horizontally
    column_index, column_coefficient = _taps(input_columns)
    return np.einsum("pk,opk->op", column_coefficient, vertical[:, column_index])


def feeder(stripe_input, statistics=None):
    exact = feeder_exact(stripe_input)
    rounded = round_shift(exact, 12)
    if statistics is not None:
        statistics.count("feeder", rounded)
    return np.clip(rounded, 0, ESTIMATE_MAX)


# TV iteration

def edge_weight(gradient, knots, weight_shift):
    knots = np.asarray(knots, dtype=np.int64)
    gradient = np.asarray(gradient, dtype=np.int64)
    shift = min(int(weight_shift), SHIFT_LIMIT)

    segment = gradient >> shift
    inside = segment < SEGMENT_COUNT
    segment_low = np.minimum(segment, SEGMENT_COUNT - 1)
    fraction = gradient - (segment_low << shift)
    slope = knots[segment_low + 1] - knots[segment_low]
    interpolated = knots[segment_low] + ((slope * fraction) >> shift)
    return np.where(inside, interpolated, knots[SEGMENT_COUNT])


def huber_clip(difference, clip):
    return np.clip(difference, -clip, clip)


def tv_iteration(estimate, stripe_input, step_smooth, step_fidelity, clip, knots, weight_shift,
                 statistics=None):
    estimate = np.asarray(estimate, dtype=np.int64)
    samples = np.asarray(stripe_input, dtype=np.int64)

    # replicate at plane rows and stripe columns
    padded = np.pad(estimate, 1, mode="edge")
    north = padded[:-2, 1:-1]
    south = padded[2:, 1:-1]
    west = padded[1:-1, :-2]
    east = padded[1:-1, 2:]

    # smoothing term
    smooth = (huber_clip(north - estimate, clip) + huber_clip(south - estimate, clip)
              + huber_clip(west - estimate, clip) + huber_clip(east - estimate, clip))
    gradient = np.abs(east - west) + np.abs(south - north)
    weight = edge_weight(gradient, knots, weight_shift)

    # quad fidelity term
    quad_sum = (estimate[0::2, 0::2] + estimate[0::2, 1::2]
                + estimate[1::2, 0::2] + estimate[1::2, 1::2])
    fidelity = 16 * samples - quad_sum
    fidelity = np.repeat(np.repeat(fidelity, 2, axis=0), 2, axis=1)

    # update, round and saturate
    accumulator = step_smooth * (weight * smooth) + 32 * step_fidelity * fidelity
    assert np.all(np.abs(accumulator) < 1 << 31)
    updated = estimate + round_shift(accumulator, 15)
    if statistics is not None:
        statistics.count("tile", updated)
        statistics.accumulator = max(statistics.accumulator, int(np.max(np.abs(accumulator))))
        statistics.beyond += int(np.count_nonzero(gradient >> min(int(weight_shift), SHIFT_LIMIT) >= SEGMENT_COUNT))
    return np.clip(updated, 0, ESTIMATE_MAX)


# Sequencer

def sequencer_round(estimate):
    return np.minimum((np.asarray(estimate, dtype=np.int64) + 2) >> 2, SAMPLE_MAX)


def sequencer(estimate, sent_columns):
    cropped = np.asarray(estimate)[:, STRIPE_OVERLAP:STRIPE_OVERLAP + sent_columns]
    return sequencer_round(cropped)


# Beats

def pack_beat(data, last=0, user=0):
    return int(user) << 41 | int(last) << 40 | int(data)


def unpack_beat(beat):
    return beat & ((1 << 40) - 1), beat >> 40 & 1, beat >> 41 & 1


def pack_samples(samples):
    word = 0
    for position, sample in enumerate(samples):
        word |= int(sample) << (10 * position)
    return word


def unpack_samples(word):
    return [word >> (10 * position) & SAMPLE_MAX for position in range(SAMPLES_PER_BEAT)]


def input_beats(stripes):
    beats = []
    for stripe in stripes:
        for row in stripe:
            for index in range(BEATS_PER_ROW):
                samples = row[SAMPLES_PER_BEAT * index:SAMPLES_PER_BEAT * (index + 1)]
                beats.append(pack_beat(pack_samples(samples),
                                       last=index == BEATS_PER_ROW - 1,
                                       user=not beats))
    return beats


def output_beats(stripe_outputs):
    beats = []
    for samples in stripe_outputs:
        rows, columns = samples.shape
        for pair in range(rows // 2):
            for quad in range(columns // 2):
                block = samples[2 * pair:2 * pair + 2, 2 * quad:2 * quad + 2]
                word = pack_samples((block[0, 0], block[0, 1], block[1, 0], block[1, 1]))
                beats.append(pack_beat(word, last=quad == columns // 2 - 1, user=not beats))
    return beats


# Plane

class Parameters:
    def __init__(self, steps=None, knots=None, weight_shift=3):
        self.steps = list(steps) if steps else [(32, 64, 32)] * ITERATIONS
        self.knots = list(knots) if knots else [255 - 15 * i for i in range(KNOT_COUNT)]
        self.weight_shift = weight_shift
        assert len(self.steps) == ITERATIONS and len(self.knots) == KNOT_COUNT


# saturation counts by stage
class Statistics:

    def __init__(self):
        self.low = {"feeder": 0, "tile": 0}
        self.high = {"feeder": 0, "tile": 0}
        self.accumulator = 0
        self.beyond = 0

    def count(self, stage, values):
        self.low[stage] += int(np.count_nonzero(values < 0))
        self.high[stage] += int(np.count_nonzero(values > ESTIMATE_MAX))


def refine_stripe(stripe_input, parameters, statistics=None):
    estimate = feeder(stripe_input, statistics)
    for step_smooth, step_fidelity, clip in parameters.steps:
        estimate = tv_iteration(estimate, stripe_input, step_smooth, step_fidelity, clip,
                                parameters.knots, parameters.weight_shift, statistics)
    return estimate


def refine_plane(stripes, width, parameters, statistics=None):
    outputs = []
    for stripe_input, sent in zip(stripes, stripe_widths(width)):
        estimate = refine_stripe(stripe_input, parameters, statistics)
        outputs.append(sequencer(estimate, sent))
    return output_beats(outputs)


# Registers

REGISTER_MASKS = {
    ADDRESS_IRQ_ENABLE: 0x7,
    ADDRESS_Y_WIDTH: 0x3FFE,
    ADDRESS_Y_HEIGHT: 0x1FFE,
    ADDRESS_C_WIDTH: 0x3FFE,
    ADDRESS_C_HEIGHT: 0x1FFE,
    ADDRESS_WEIGHT_SHIFT: 0xF,
}
REGISTER_MASKS.update({knot_address(i): 0xFF for i in range(KNOT_COUNT)})
REGISTER_MASKS.update({iter_address(k): 0x0FFFFFFF for k in range(ITERATIONS)})


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.commit = 0
        self.status = 0
        self.values = {
            ADDRESS_IRQ_ENABLE: 0x7,
            ADDRESS_Y_WIDTH: 7680,
            ADDRESS_Y_HEIGHT: 4320,
            ADDRESS_C_WIDTH: 3840,
            ADDRESS_C_HEIGHT: 2160,
            ADDRESS_WEIGHT_SHIFT: 3,
        }
        self.values.update({knot_address(i): 255 - 15 * i for i in range(KNOT_COUNT)})
        self.values.update({iter_address(k): iter_word(32, 64, 32) for k in range(ITERATIONS)})

    # return PSLVERR
    def write(self, address, data):
        if address == ADDRESS_CTRL:
            self.commit |= data & 1
        elif address == ADDRESS_STATUS:
            self.status &= ~data & 0x7
        elif address in REGISTER_MASKS:
            self.values[address] = data & REGISTER_MASKS[address]
        elif address != ADDRESS_ID:
            return 1
        return 0

    # return PRDATA and PSLVERR
    def read(self, address):
        if address == ADDRESS_CTRL:
            return self.commit, 0
        if address == ADDRESS_STATUS:
            return self.status, 0
        if address == ADDRESS_ID:
            return ID_VALUE, 0
        if address in self.values:
            return self.values[address], 0
        return 0, 1

    def irq(self):
        return int(self.status & self.values[ADDRESS_IRQ_ENABLE] != 0)

    # take the bundle as a copy does
    def snapshot(self):
        values = self.values
        steps = []
        for k in range(ITERATIONS):
            word = values[iter_address(k)]
            steps.append((word & 0xFF, word >> 8 & 0xFF, word >> 16 & 0xFFF))
        knots = [values[knot_address(i)] for i in range(KNOT_COUNT)]
        geometry = {
            "Y": (values[ADDRESS_Y_WIDTH], values[ADDRESS_Y_HEIGHT]),
            "C": (values[ADDRESS_C_WIDTH], values[ADDRESS_C_HEIGHT]),
        }
        return Parameters(steps, knots, values[ADDRESS_WEIGHT_SHIFT]), geometry


# Core

class Core:
    def __init__(self, registers=None):
        self.registers = registers if registers is not None else Registers()
        self.statistics = Statistics()
        self.reset()

    def reset(self):
        # copy after every core reset
        self.parameters, self.geometry = self.registers.snapshot()
        self.plane_kind = 0
        self.plane_beats = None
        self.expected = 0
        self.plane_count = 0

    def write(self, address, data):
        return self.registers.write(address, data)

    def plane_geometry(self):
        return self.geometry["Y" if self.plane_kind == 0 else "C"]

    def start_plane(self):
        # copy on COMMIT at a luma plane
        if self.plane_kind == 0 and self.registers.commit:
            self.parameters, self.geometry = self.registers.snapshot()
            self.registers.commit = 0
        width, height = self.plane_geometry()
        self.plane_beats = []
        self.expected = stripe_count(width) * (height // 2) * BEATS_PER_ROW

    def finish_plane(self):
        width, height = self.plane_geometry()
        input_rows = height // 2
        stripes = []
        for stripe in range(stripe_count(width)):
            samples = np.zeros((input_rows, STRIPE_INPUT_COLUMNS), dtype=np.int64)
            for row in range(input_rows):
                for index in range(BEATS_PER_ROW):
                    data, _, _ = unpack_beat(self.plane_beats[(stripe * input_rows + row) * BEATS_PER_ROW + index])
                    samples[row, SAMPLES_PER_BEAT * index:SAMPLES_PER_BEAT * (index + 1)] = unpack_samples(data)
            stripes.append(samples)
        beats = refine_plane(stripes, width, self.parameters, self.statistics)
        self.plane_kind = (self.plane_kind + 1) % 3
        self.plane_beats = None
        self.plane_count += 1
        return beats

    # return the output of every completed plane
    def stream(self, beats):
        output = []
        for beat in beats:
            _, last, user = unpack_beat(beat)

            # drop beats between planes
            if self.plane_beats is None:
                if not user:
                    self.registers.status |= STATUS_DROP_ERR
                    continue
                self.start_plane()
            elif user:
                self.registers.status |= STATUS_TUSER_ERR

            # check framing, use beat as counted
            position = len(self.plane_beats)
            if last != (position % BEATS_PER_ROW == BEATS_PER_ROW - 1):
                self.registers.status |= STATUS_TLAST_ERR
            self.plane_beats.append(beat)
            if len(self.plane_beats) == self.expected:
                output.extend(self.finish_plane())
        return output


def run(writes, beats, core=None):
    core = core if core is not None else Core()
    for address, data in writes:
        core.write(address, data)
    return core, core.stream(beats)

# TVSR model self-test

import sys
import traceback

import numpy as np

import tvsr_model as model


def core_with(parameters, width, height, chroma_width, chroma_height):
    writes = [(model.ADDRESS_Y_WIDTH, width), (model.ADDRESS_Y_HEIGHT, height),
              (model.ADDRESS_C_WIDTH, chroma_width), (model.ADDRESS_C_HEIGHT, chroma_height),
              (model.ADDRESS_WEIGHT_SHIFT, parameters.weight_shift)]
    writes += [(model.knot_address(i), knot) for i, knot in enumerate(parameters.knots)]
    writes += [(model.iter_address(k), model.iter_word(*step)) for k, step in enumerate(parameters.steps)]
    writes.append((model.ADDRESS_CTRL, 1))
    core = model.Core()
    for address, data in writes:
        assert core.write(address, data) == 0
    return core


def frame_beats(planes, widths):
    beats = []
    for plane, width in zip(planes, widths):
        beats += model.input_beats(model.cut_stripes(plane, width))
    return beats


def output_samples(beats):
    samples = []
    for beat in beats:
        data, _, _ = model.unpack_beat(beat)
        samples += model.unpack_samples(data)
    return samples


# Arithmetic

def test_coefficient_sums():
    assert sum(model.EVEN_COEFFICIENTS) == 128
    assert sum(model.ODD_COEFFICIENTS) == 128
    assert tuple(reversed(model.EVEN_COEFFICIENTS)) == model.ODD_COEFFICIENTS
    assert tuple(-o for o in reversed(model.EVEN_OFFSETS)) == model.ODD_OFFSETS


def test_round_half_up():
    assert model.round_shift(2048, 12) == 1
    assert model.round_shift(2047, 12) == 0
    assert model.round_shift(-2048, 12) == 0
    assert model.round_shift(-2049, 12) == -1
    assert model.round_shift(16384, 15) == 1
    assert model.round_shift(16383, 15) == 0
    assert model.round_shift(-16384, 15) == 0
    assert model.round_shift(-16385, 15) == -1
    assert model.round_shift(np.int64(-1110016), 15) == -34


def test_sequencer_rounding():
    cases = {0: 0, 1: 0, 2: 1, 5: 1, 6: 2, 4089: 1022, 4090: 1023, 4092: 1023, 4095: 1023}
    for estimate, sample in cases.items():
        assert model.sequencer_round(estimate) == sample, (estimate, sample)


def test_tile_round_half_up():
    # plus half rounds up, minus half rounds to zero
    estimate = np.full((4, 256), 400)
    for sample, expected in ((101, 401), (99, 400)):
        samples = np.full((2, 128), sample)
        result = model.tv_iteration(estimate, samples, 0, 32, 32, model.Parameters().knots, 3)
        assert np.all(result == expected), (sample, np.unique(result))


def test_weight_at_knots():
    knots = model.Parameters().knots
    for i in range(17):
        assert model.edge_weight(8 * i, knots, 3) == 255 - 15 * i
    assert model.edge_weight(8190, knots, 3) == 15
    assert model.edge_weight(5, knots, 0) == 180
    assert model.edge_weight(16, knots, 0) == 15


def test_weight_mid_segment():
    knots = model.Parameters().knots
    assert model.edge_weight(4, knots, 3) == 247
    assert model.edge_weight(127, knots, 3) == 16
    rising = [16 * i for i in range(16)] + [255]
    assert model.edge_weight(3, rising, 3) == 6
    assert model.edge_weight(124, rising, 3) == 247


def test_weight_shift_clamp():
    knots = model.Parameters().knots
    gradient = 256 * 3 + 128
    assert model.edge_weight(gradient, knots, 8) == 202
    for shift in range(9, 16):
        assert model.edge_weight(gradient, knots, shift) == 202
    rising = [16 * i for i in range(16)] + [255]
    assert model.edge_weight(4095, rising, 15) == 254
    assert model.edge_weight(4096, rising, 15) == 255


# Units

def test_feeder_step_edge():
    samples = np.zeros((4, 128), dtype=np.int64)
    samples[:, 64:] = 1023
    estimate = model.feeder(samples)
    assert list(estimate[3, 124:133]) == [0, 0, 0, 831, 3261, 4095, 4095, 4092, 4092]
    assert model.feeder_exact(samples)[3, 126] == -9 * 1023 * 128
    assert model.feeder_exact(samples)[3, 129] == 137 * 1023 * 128


def test_feeder_vertical_phases():
    samples = np.zeros((6, 128), dtype=np.int64)
    samples[3:, :] = 1000
    column = list(model.feeder(samples)[:, 50])
    assert column == [0, 0, 0, 0, 0, 813, 3188, 4095, 4094, 4000, 4000, 4000]


def test_tile_single_pixel():
    estimate = np.full((6, 256), 400)
    estimate[2, 10] = 440
    samples = np.full((3, 128), 100)
    result = model.tv_iteration(estimate, samples, 32, 64, 32, model.Parameters().knots, 3)
    assert result[2, 10] == 406
    assert result[2, 11] == 403
    assert result[2, 9] == 406
    assert result[2, 12] == 400
    assert result[1, 10] == 406
    assert result[3, 10] == 403
    assert result[0, 0] == 400 and result[5, 255] == 400


def test_tile_saturates():
    knots = model.Parameters().knots
    statistics = model.Statistics()
    estimate = np.full((4, 256), 4095)
    estimate[1, 5] = 4000
    high = model.tv_iteration(estimate, np.full((2, 128), 1023), 255, 0, 4095, knots, 3, statistics)
    assert high[1, 5] == 4095 and statistics.high["tile"] == 1
    estimate = np.zeros((4, 256), dtype=np.int64)
    estimate[1, 5] = 100
    low = model.tv_iteration(estimate, np.zeros((2, 128)), 255, 0, 4095, knots, 3, statistics)
    assert low[1, 5] == 0 and statistics.low["tile"] == 1


def test_stripe_widths():
    assert model.stripe_widths(480) == [224, 224, 32]
    assert model.stripe_widths(7680) == [224] * 34 + [64]
    assert model.stripe_widths(3840) == [224] * 17 + [32]
    assert model.stripe_widths(240) == [224, 16]
    assert model.stripe_widths(232) == [224, 8]
    assert model.stripe_widths(116) == [116]
    assert model.stripe_widths(448) == [224, 224]


def test_stripe_cut():
    plane = np.tile(np.arange(240), (2, 1))
    stripes = model.cut_stripes(plane, 480)
    assert len(stripes) == 3
    assert all(stripe.shape == (2, 128) for stripe in stripes)
    assert list(stripes[0][0, :10]) == [0] * 9 + [1]
    assert stripes[0][1, 127] == 119
    assert stripes[1][0, 0] == 104 and stripes[1][0, 127] == 231
    assert stripes[2][0, 23] == 239 and stripes[2][0, 24] == 239 and stripes[2][0, 127] == 239


def test_beat_packing():
    stripes = model.cut_stripes(np.arange(4 * 240).reshape(4, 240) % 1024, 480)
    beats = model.input_beats(stripes)
    assert len(beats) == 3 * 4 * 32
    assert sum(model.unpack_beat(b)[1] for b in beats) == 12
    assert [model.unpack_beat(b)[2] for b in beats].count(1) == 1 and model.unpack_beat(beats[0])[2] == 1
    assert model.unpack_beat(beats[31])[1] == 1 and model.unpack_beat(beats[30])[1] == 0
    assert model.unpack_samples(model.unpack_beat(beats[2])[0]) == [0, 1, 2, 3]

    samples = np.array([[1, 2, 3, 4], [5, 6, 7, 8]])
    beats = model.output_beats([samples])
    assert beats[0] == model.pack_beat(1 | 2 << 10 | 5 << 20 | 6 << 30, last=0, user=1)
    assert beats[1] == model.pack_beat(3 | 4 << 10 | 7 << 20 | 8 << 30, last=1, user=0)


# Whole upscaler

def test_constant_frame():
    parameters = model.Parameters([(255, 255, 4095), (7, 200, 3)] * 4, list(range(0, 255, 15)), 15)
    for level in (0, 512, 1023):
        core = core_with(parameters, 480, 8, 240, 4)
        planes = [np.full((4, 240), level), np.full((2, 120), level), np.full((2, 120), level)]
        beats = core.stream(frame_beats(planes, (480, 240, 240)))
        assert len(beats) == 960 + 240 + 240
        assert set(output_samples(beats)) == {level}
        assert core.registers.status == 0


def test_full_scale_edge_frame():
    # zero steps leave the feeder's estimate to the sequencer
    parameters = model.Parameters([(0, 0, 0)] * 8)
    core = core_with(parameters, 448, 4, 224, 4)
    luma = np.zeros((2, 224), dtype=np.int64)
    luma[:, 56:] = 1023
    chroma = np.full((2, 112), 1023)
    beats = core.stream(frame_beats([luma, chroma, chroma], (448, 224, 224)))
    samples = np.array(output_samples(beats[:112]))
    row_pair = samples.reshape(112, 2, 2)
    row_zero = row_pair[:, 0, :].reshape(224)
    # stripe column 64 is frame input column 56, output columns 96 .. 116
    assert list(row_zero[106:117]) == [0, 0, 0, 0, 0, 208, 815, 1023, 1023, 1023, 1023]
    assert core.statistics.high["feeder"] > 0 and core.statistics.low["feeder"] > 0


def test_output_framing():
    core = core_with(model.Parameters(), 480, 8, 240, 4)
    planes = [np.zeros((4, 240)), np.zeros((2, 120)), np.zeros((2, 120))]
    beats = core.stream(frame_beats(planes, (480, 240, 240)))
    flags = [model.unpack_beat(b) for b in beats]
    users = [i for i, f in enumerate(flags) if f[2]]
    lasts = [i for i, f in enumerate(flags) if f[1]]
    assert users == [0, 960, 1200]
    assert lasts[:5] == [111, 223, 335, 447, 559]
    assert lasts[8:12] == [911, 927, 943, 959]
    assert lasts[12:] == [1071, 1183, 1191, 1199, 1311, 1423, 1431, 1439]


def test_registers():
    registers = model.Registers()
    assert registers.read(model.ADDRESS_ID) == (0x54565352, 0)
    assert registers.read(model.knot_address(16)) == (15, 0)
    assert registers.read(model.iter_address(7)) == (32 << 16 | 64 << 8 | 32, 0)
    assert registers.write(model.ADDRESS_Y_WIDTH, 481) == 0
    assert registers.read(model.ADDRESS_Y_WIDTH) == (480, 0)
    registers.write(model.ADDRESS_WEIGHT_SHIFT, 0x1F)
    assert registers.read(model.ADDRESS_WEIGHT_SHIFT) == (15, 0)
    assert registers.write(0x024, 5) == 1
    assert registers.read(0x024) == (0, 1)
    assert registers.write(model.ADDRESS_ID, 0) == 0
    assert registers.read(model.ADDRESS_ID) == (0x54565352, 0)
    registers.status = 0x7
    assert registers.irq() == 1
    registers.write(model.ADDRESS_STATUS, 0x5)
    assert registers.read(model.ADDRESS_STATUS) == (0x2, 0)
    registers.write(model.ADDRESS_IRQ_ENABLE, 0x5)
    assert registers.irq() == 0


def test_malformed_stream():
    core = core_with(model.Parameters(), 8, 4, 4, 4)
    planes = [np.zeros((2, 4)), np.zeros((2, 2)), np.zeros((2, 2))]
    beats = frame_beats(planes, (8, 4, 4))

    # stray beat before the first plane
    stray = model.pack_beat(0)
    output = core.stream([stray])
    assert output == [] and core.registers.status == model.STATUS_DROP_ERR

    # wrong TLAST and an extra TUSER, both used
    beats[5] |= 1 << 40
    beats[70] |= 1 << 41
    output = core.stream(beats)
    assert len(output) == 8 + 4 + 4
    assert core.registers.status == 0x7


def test_commit_at_luma_only():
    core = core_with(model.Parameters(), 480, 8, 240, 4)
    luma = model.input_beats(model.cut_stripes(np.zeros((4, 240)), 480))
    assert len(core.stream(luma)) == 960

    # new geometry waits for the next luma plane
    for address, data in ((model.ADDRESS_C_WIDTH, 128), (model.ADDRESS_Y_WIDTH, 256), (model.ADDRESS_CTRL, 1)):
        core.write(address, data)
    chroma = model.input_beats(model.cut_stripes(np.zeros((2, 120)), 240))
    assert len(core.stream(chroma + chroma)) == 480
    assert core.registers.commit == 1
    luma = model.input_beats(model.cut_stripes(np.zeros((4, 128)), 256))
    assert len(core.stream(luma)) == 128 * 4
    assert core.registers.commit == 0


TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=2)
            continue
        passed += 1
        print(f"ok   {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""Hand-computed checks of the reference model's arithmetic and registers."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from cabimas_model import (  # noqa: E402
    ADDR_COMMAND, ADDR_CTRL, ADDR_FLAGS, ADDR_ID, ADDR_SCHED, ADDR_SHADOW, ADDR_STATUS, ADDR_X_ORIGIN, ADDR_Y_ORIGIN, AXES, HEADS,
    DISCARD, IDLE, LOST_LIMIT, MET_FRAMING, OVERRUN, SAT_ACC, SAT_COMMAND, SAT_ERROR, SAT_RESULT, TRAJECTORY_WORDS,
    TRJ_FRAMING, WORD_BIQUAD, WORD_DECOUPLE, WORD_GRID, CabimasModel, coefficient_fields, coefficient_word,
    grid_coordinate, grid_weights, multiply, result, saturate, saturate_symmetric, to_state,
)

ONE = coefficient_word(256, 0)


def test_multiply_floors():
    assert multiply(3, 1, 9) == 1
    assert multiply(-3, 1, 9) == -2
    assert multiply(-1, 1, 31) == -1
    assert multiply(1, 1, 31) == 0
    assert multiply(5, -7, 0) == -8960
    assert multiply(400, 1, 2) == 25600


def test_result_rounds_half_up():
    assert result(32768) == (1, -32768, False)
    assert result(32767) == (0, 32767, False)
    assert result(-32768) == (0, -32768, False)
    assert result(-32769) == (-1, 32767, False)
    assert result(-98304) == (-1, -32768, False)
    assert result(98304) == (2, -32768, False)


def test_result_clamps_only_at_the_top():
    assert result((1 << 39) - (1 << 15) - 1) == ((1 << 23) - 1, (1 << 16) - (1 << 15) - 1, False)
    assert result((1 << 39) - (1 << 15)) == ((1 << 23) - 1, 0, True)
    assert result(-(1 << 39)) == (-(1 << 23), 0, False)


def test_saturate_at_each_width():
    for bits in (18, 20, 24, 32, 40):
        top = (1 << (bits - 1)) - 1
        bottom = -(1 << (bits - 1))
        assert saturate(top, bits) == (top, False)
        assert saturate(top + 1, bits) == (top, True)
        assert saturate(bottom, bits) == (bottom, False)
        assert saturate(bottom - 1, bits) == (bottom, True)


def test_symmetric_saturation():
    assert saturate_symmetric(524287, 20) == (524287, False)
    assert saturate_symmetric(524288, 20) == (524287, True)
    assert saturate_symmetric(-524287, 20) == (-524287, False)
    assert saturate_symmetric(-524288, 20) == (-524287, True)
    assert saturate_symmetric(-524289, 20) == (-524287, True)
    assert saturate_symmetric(-(1 << 26), 20) == (-524287, True)


def test_state_rounding():
    assert to_state(127) == (0, False)
    assert to_state(128) == (1, False)
    assert to_state(-128) == (0, False)
    assert to_state(-129) == (-1, False)
    assert to_state((1 << 39) - 129) == ((1 << 31) - 1, False)
    assert to_state((1 << 39) - 128) == ((1 << 31) - 1, True)


def test_coefficient_word_ignores_top_bits():
    assert coefficient_fields(coefficient_word(-1, 31, 0x1FF)) == (-1, 31)
    assert coefficient_fields(0xFF800000 | 5 << 18 | 0x20000) == (-131072, 5)
    assert coefficient_fields(0x0001FFFF) == (131071, 0)


def test_grid_weights_and_coordinates():
    assert grid_weights(8192, 0) == [(8192, 0, 0), (8192, 0, 1), (0, 1, 0), (0, 1, 1)]
    assert grid_weights(114688, 114688) == [(0, 6, 6), (0, 6, 7), (0, 7, 6), (16384, 7, 7)]
    assert grid_weights(16384 + 4096, 12288)[0] == (3072, 0, 1)
    assert grid_coordinate(0xFFFFFFFB, 0, 0) == 0
    assert grid_coordinate(0x7FFFFFFF, 0x80000000, 0) == 114688
    assert grid_coordinate(0xFFFFFFFF, 0xFFFFFFEF, 4) == 1
    assert grid_coordinate(0xFFFFFFEF, 0xFFFFFFFF, 0) == 0


def standard_lasts(count):
    return [int(index == count - 1) for index in range(count)]


def integrator_model():
    """Axis 0 integrates head 0 into actuator 0 with b0 = 2^-10 and na1 = 1."""
    model = CabimasModel()
    model.settle()
    # Both pages alike, so that a test can change the shadow page and swap
    for _ in range(2):
        for bank in range(AXES):
            base = ADDR_SHADOW + 0x200 * bank
            for word in range(128):
                model.write(base + 4 * word, 0)
            model.write(base + 4 * bank, ONE)
            model.write(base + 4 * WORD_GRID, ONE)
            model.write(base + 4 * WORD_BIQUAD, coefficient_word(1, 2))
            model.write(base + 4 * (WORD_BIQUAD + 3), ONE)
            for k in range(1, 8):
                model.write(base + 4 * (WORD_BIQUAD + 5 * k), ONE)
            model.write(base + 4 * (WORD_DECOUPLE + bank), ONE)
        model.write(ADDR_COMMAND, 1)
        model.settle()
    model.write(ADDR_X_ORIGIN, 0x7FFFFFFF)
    model.write(ADDR_Y_ORIGIN, 0x7FFFFFFF)
    model.write(ADDR_CTRL, 1)
    return model


def run_steady(model, errors, count):
    trajectory = [1000] * HEADS + [0] * AXES
    heads = [1000 - error for error in errors] + [1000] * (HEADS - len(errors))
    outputs = []
    for _ in range(count):
        model.open_set()
        outputs.append(model.run_set(heads, trajectory))
    return outputs


def test_integrator_rises_0_39_per_sample():
    outputs = run_steady(integrator_model(), [400, -400, 512, -512, 0, 511], 40)
    first = [commands[0] for commands in outputs]
    assert first[:10] == [0, 1, 1, 2, 2, 2, 3, 3, 4, 4]
    assert first[39] == 16
    assert all(commands[0] == (25600 * n + 32768) >> 16 for n, commands in enumerate(outputs, 1))
    assert [commands[1] for commands in outputs[:4]] == [0, -1, -1, -2]
    assert [commands[2] for commands in outputs[:4]] == [1, 1, 2, 2]
    assert [commands[3] for commands in outputs[:4]] == [0, -1, -1, -2]
    assert all(commands[4] == 0 for commands in outputs)


def test_clear_restarts_the_integrator():
    model = integrator_model()
    run_steady(model, [400], 10)
    model.write(ADDR_COMMAND, 2)
    model.settle()
    assert [commands[0] for commands in run_steady(model, [400], 3)] == [0, 1, 1]


def test_command_rounds_the_lane_sum():
    model = integrator_model()
    # Axis 0 output 3 and decoupling 0.5 give 1.5, which rounds to 2
    model.write(ADDR_SHADOW + 4 * WORD_BIQUAD, ONE)
    model.write(ADDR_SHADOW + 4 * (WORD_BIQUAD + 3), 0)
    model.write(ADDR_SHADOW + 4 * WORD_DECOUPLE, coefficient_word(128, 0))
    model.write(ADDR_COMMAND, 1)
    model.settle()
    assert run_steady(model, [3], 1)[0][0] == 2
    assert run_steady(model, [-3], 1)[0][0] == -1
    assert run_steady(model, [-5], 1)[0][0] == -2


def test_saturation_flags_from_good_sets_only():
    model = integrator_model()
    model.open_set()
    model.drop_set("met")
    assert model.read(ADDR_FLAGS) == MET_FRAMING
    heads = [0] * HEADS
    trajectory = [1 << 24] * HEADS + [0] * AXES
    model.open_set()
    model.run_set(heads, trajectory)
    assert model.read(ADDR_FLAGS) == MET_FRAMING | SAT_ERROR
    model.write(ADDR_FLAGS, MET_FRAMING | SAT_ACC)
    assert model.read(ADDR_FLAGS) == SAT_ERROR


def test_command_and_result_clamps():
    model = integrator_model()
    model.write(ADDR_SHADOW + 4 * WORD_BIQUAD, ONE)
    model.write(ADDR_SHADOW + 4 * (WORD_BIQUAD + 3), 0)
    model.write(ADDR_SHADOW + 4 * WORD_DECOUPLE, coefficient_word(64, 0))
    model.write(ADDR_COMMAND, 1)
    model.settle()
    assert run_steady(model, [1 << 21], 1)[0][0] == (1 << 19) - 1
    assert model.read(ADDR_FLAGS) == SAT_COMMAND
    model.write(ADDR_FLAGS, 0xFF)
    model.write(ADDR_SHADOW + 4 * WORD_BIQUAD, ONE)
    model.write(ADDR_SHADOW + 4 * (WORD_BIQUAD + 3), 0)
    model.write(ADDR_SHADOW + 4 * WORD_DECOUPLE, coefficient_word(1, 0))
    model.write(ADDR_COMMAND, 1)
    model.settle()
    model.open_set()
    model.run_set([0] * HEADS, [100] + [0] * (HEADS - 1) + [(1 << 23) - 50] + [0] * (AXES - 1))
    assert model.read(ADDR_FLAGS) == SAT_RESULT


def feedforward_model(mantissa):
    """Axis 0 passes its feedforward to actuator 0 through a decoupling word of mantissa / 256."""
    model = integrator_model()
    model.write(ADDR_SHADOW + 4 * WORD_BIQUAD, ONE)
    model.write(ADDR_SHADOW + 4 * (WORD_BIQUAD + 3), 0)
    model.write(ADDR_SHADOW + 4 * WORD_DECOUPLE, coefficient_word(mantissa, 0))
    model.write(ADDR_COMMAND, 1)
    model.settle()
    return model


def first_command(model, feedforward):
    model.write(ADDR_FLAGS, 0xFF)
    model.open_set()
    commands = model.run_set([1000] * HEADS, [1000] * HEADS + [feedforward] + [0] * (AXES - 1))
    return commands[0], model.read(ADDR_FLAGS)


def test_command_range_is_symmetric():
    model = feedforward_model(256)
    assert first_command(model, -524287) == (-524287, 0)
    assert first_command(model, -524288) == (-524287, SAT_COMMAND)
    assert first_command(model, -524289) == (-524287, SAT_COMMAND)
    assert first_command(model, 524287) == (524287, 0)
    assert first_command(model, 524288) == (524287, SAT_COMMAND)


def test_command_clamps_after_rounding():
    # Decoupling 0.5, so an odd feedforward gives a half that rounds up
    model = feedforward_model(128)
    assert first_command(model, -1048573) == (-524286, 0)
    assert first_command(model, -1048575) == (-524287, 0)
    assert first_command(model, -1048576) == (-524287, SAT_COMMAND)
    assert first_command(model, -1048577) == (-524287, SAT_COMMAND)
    assert first_command(model, -1048578) == (-524287, SAT_COMMAND)
    assert first_command(model, 1048573) == (524287, 0)
    assert first_command(model, 1048575) == (524287, SAT_COMMAND)


def test_registers():
    model = CabimasModel(lanes=3)
    assert model.read(ADDR_ID) == 0xCAB10003
    assert model.read(ADDR_SCHED) == 0x10
    assert model.read(0x002C) == 0 and model.read(0x1C00) == 0
    model.write(ADDR_SCHED | 3, 0xFFFFFFFF)
    assert model.read(ADDR_SCHED) == 0x1FFF
    model.write(ADDR_SHADOW + 8, 0xDEADBEEF)
    model.write(ADDR_COMMAND, 1)
    assert model.read(ADDR_STATUS) & 0x0E == 0x0C
    model.settle()
    assert model.read(ADDR_STATUS) == 0x02
    model.write(ADDR_SHADOW + 8, 0x12345678)
    model.write(ADDR_COMMAND, 1)
    assert model.read(ADDR_SHADOW + 8) == 0xDEADBEEF
    model.flags = OVERRUN | SAT_ERROR
    model.write(ADDR_FLAGS, OVERRUN)
    assert model.read(ADDR_FLAGS) == SAT_ERROR
    assert model.pins() == 0x10


def halting_model(halt=1):
    model = integrator_model()
    model.write(ADDR_CTRL, 1 | halt << 1)
    model.open_set()
    model.run_set([1000] * HEADS, [1000] * HEADS + [0] * AXES)
    return model


def test_halt_on_each_fault():
    for event, flag in (("overrun", OVERRUN), ("met", MET_FRAMING), ("trj", TRJ_FRAMING)):
        model = halting_model()
        if event != "overrun":
            model.open_set()
        model.fault(event)
        assert model.read(ADDR_FLAGS) == flag
        assert model.read(ADDR_CTRL) == 2
        assert model.read(ADDR_STATUS) & 1 == 0 and model.pins() & 1 == 0
        assert model.front_end == DISCARD


def test_no_halt_with_the_bit_clear():
    for event in ("overrun", "met", "trj"):
        model = halting_model(halt=0)
        if event != "overrun":
            model.open_set()
        model.fault(event)
        assert model.read(ADDR_CTRL) == 1
        assert model.read(ADDR_STATUS) & 1 == 1 and model.pins() & 1 == 1


def test_saturation_never_halts():
    model = halting_model()
    model.open_set()
    model.run_set([0] * HEADS, [1 << 24] * HEADS + [0] * AXES)
    assert model.read(ADDR_FLAGS) == SAT_ERROR
    assert model.read(ADDR_CTRL) == 3 and model.front_end == IDLE


def test_enable_again_after_a_halt():
    model = halting_model()
    model.open_set()
    model.drop_set("trj")
    model.write(ADDR_CTRL, 3)
    assert model.read(ADDR_FLAGS) == TRJ_FRAMING
    model.open_set()
    assert len(model.run_set([1000] * HEADS, [1000] * HEADS + [0] * AXES)) == 12
    assert model.read(ADDR_CTRL) == 3 and model.front_end == IDLE


def test_fault_wins_over_a_ctrl_write():
    for data in (0, 1, 2, 3):
        model = halting_model()
        model.meet("overrun", ADDR_CTRL, data)
        assert model.read(ADDR_CTRL) == data & 2
    model = halting_model(halt=0)
    model.meet("overrun", ADDR_CTRL, 3)
    assert model.read(ADDR_CTRL) == 3


def test_fault_wins_over_a_flags_clear():
    model = halting_model()
    model.fault("overrun")
    model.offer_lost(standard_lasts(HEADS), standard_lasts(TRAJECTORY_WORDS))
    model.write(ADDR_CTRL, 3)
    model.open_set()
    model.meet("met", ADDR_FLAGS, MET_FRAMING | OVERRUN)
    assert model.read(ADDR_FLAGS) == MET_FRAMING
    assert model.read(ADDR_CTRL) == 2


def test_halt_bit_through_resets():
    model = halting_model()
    model.reset_reg()
    assert model.read(ADDR_CTRL) == 3
    model.reset_servo()
    assert model.read(ADDR_CTRL) == 0


def test_position_of_the_cycle_after_the_strobe():
    model = integrator_model()
    model.write(ADDR_SCHED, 0)
    model.write(ADDR_X_ORIGIN, 0)
    model.write(ADDR_Y_ORIGIN, 0)
    heads = [100000, 800000] + [1000] * (HEADS - 2)
    model.open_set()
    model.write(ADDR_SCHED, 0x401)
    model.write(ADDR_X_ORIGIN, 50000)
    model.run_set(heads, [1000] * HEADS + [0] * AXES)
    assert (model.gx, model.gy) == (100000, 100000)
    model.open_set()
    model.run_set(heads, [1000] * HEADS + [0] * AXES)
    assert (model.gx, model.gy) == (46875, 6250)


def test_enable_cleared_during_a_set():
    for writes, state in (((), IDLE), ((0, 1), DISCARD), ((0,), DISCARD)):
        model = integrator_model()
        model.open_set()
        model.run_set([1000] * HEADS, [1000] * HEADS + [0] * AXES)
        for data in writes:
            model.write(ADDR_CTRL, data)
        model.finish_set()
        assert model.front_end == state, (writes, model.front_end)


def test_overrun_during_a_set():
    model = integrator_model()
    model.open_set()
    model.run_set([1000] * HEADS, [1000] * HEADS + [0] * AXES)
    model.overrun()
    model.offer_lost(standard_lasts(HEADS), standard_lasts(TRAJECTORY_WORDS))
    assert model.lost == [0, 0] and [len(words) for words in model.held] == [HEADS, TRAJECTORY_WORDS]
    model.finish_set()
    assert model.front_end == DISCARD and model.lost == [0, 0] and model.held == [[], []]


def test_lost_sample_counted_when_the_set_ends():
    model = integrator_model()
    model.open_set()
    model.write(ADDR_CTRL, 0)
    model.ignore_strobe()
    model.write(ADDR_CTRL, 1)
    assert model.lost == [0, 0] and model.lost_in_set == 1
    model.run_set([1000] * HEADS, [1000] * HEADS + [0] * AXES)
    model.finish_set()
    assert model.front_end == DISCARD and model.lost == [1, 1] and model.lost_in_set == 0
    model.offer_lost(standard_lasts(HEADS), standard_lasts(TRAJECTORY_WORDS))
    assert model.lost == [0, 0]


def test_set_opened_with_counts_left():
    model = integrator_model()
    model.write(ADDR_CTRL, 0)
    model.ignore_strobe()
    model.write(ADDR_CTRL, 1)
    try:
        model.open_set()
    except AssertionError:
        return
    raise AssertionError("a set opened with lost-sample counts [1, 1]")


def test_lost_sample_counts():
    model = integrator_model()
    model.overrun()
    model.write(ADDR_CTRL, 0)
    model.ignore_strobe()
    assert model.lost == [2, 2]
    model.drop_words("met", [0] * 11 + [1])
    model.drop_words("trj", [0] * 17 + [1] + [1])
    assert model.lost == [1, 0]
    for _ in range(300):
        model.ignore_strobe()
    assert model.lost == [LOST_LIMIT, LOST_LIMIT]
    model.reset_servo()
    assert model.lost == [0, 0]


def test_words_of_lost_samples_ahead_of_a_set():
    for samples, opens in ((LOST_LIMIT - 1, False), (LOST_LIMIT, True), (LOST_LIMIT + 1, False)):
        model = integrator_model()
        model.write(ADDR_CTRL, 0)
        for _ in range(LOST_LIMIT + 1):
            model.ignore_strobe()
        model.write(ADDR_CTRL, 1)
        ahead = (standard_lasts(HEADS) * samples, standard_lasts(TRAJECTORY_WORDS) * samples)
        try:
            model.open_set(ahead)
        except AssertionError:
            assert not opens, samples
            continue
        assert opens and model.lost == [0, 0], samples
    model = integrator_model()
    model.overrun()
    try:
        model.open_set(([1] + [0] * (HEADS - 1), standard_lasts(TRAJECTORY_WORDS)))
    except AssertionError:
        return
    raise AssertionError("words ahead of a set that end without a last flag")


def test_framing_adds_no_count():
    model = integrator_model()
    model.open_set()
    model.drop_set("met")
    model.drop_words("met", [0] * 8)
    model.drop_words("trj", standard_lasts(TRAJECTORY_WORDS))
    assert model.read(ADDR_FLAGS) == MET_FRAMING and model.lost == [0, 0] and model.front_end == DISCARD
    model.write(ADDR_FLAGS, MET_FRAMING)
    model.open_set()
    model.overrun()
    try:
        model.drop_set("trj")
    except AssertionError:
        return
    raise AssertionError("a framing error after a sample lost during the set")


def main():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} model checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

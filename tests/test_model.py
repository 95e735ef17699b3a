# ============================================================================
# test_model.py
# Hand-checked unit tests of the reference model
# ============================================================================

import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fcu_model as model  # noqa: E402

ZERO = (0, 0)

# partitions and iteration limit of each unit
UNITS = ((6, 5), (8, 6))


def window_of(forward, backward=None, out_of_frame_columns=()):
    """Window holding one whole stripe, as after its last fill beat."""
    backward = backward or [[ZERO] * 32 for _ in forward]
    window = model.Window()
    window.start_stripe()
    for index, beat in enumerate(model.stripe_fill(forward, backward, out_of_frame_columns)):
        window.fill(index // 32, beat)
    return window


def blank(height=20):
    return [[ZERO] * 32 for _ in range(height)]


# ============================================================================
# Pass 0
# ============================================================================

def test_bilinear_with_fractions():
    backward = blank()
    backward[10][11], backward[10][12] = (64, 0), (128, 0)
    backward[11][11], backward[11][12] = (0, 64), (64, 64)
    window = window_of(blank(), backward)

    # ax = 16, ay = 32: coefficients 1536, 512, 1536, 512
    # x: (98304 + 65536 + 32768 + 2048) >> 12 = 48 (48.5 floored)
    assert model.warp(window, model.FORWARD, 10, 10, (64 + 16, 32)) == (48, 32)


def test_bilinear_rounds_halves_upward():
    backward = blank()
    backward[10][10] = (-1, -3)
    window = window_of(blank(), backward)

    # ax = 32, ay = 0: G00 weighted 2048, so -0.5 gives 0 and -1.5 gives -1
    assert model.warp(window, model.FORWARD, 10, 10, (32, 0)) == (0, -1)


def test_weight_levels():
    config = model.Config(alpha=0, beta=800)
    expected = [((0, 0), 127), ((7, 7), 127), ((10, 0), 110), ((11, 2), 110),
                ((14, 2), 93), ((18, 1), 76), ((20, 0), 59), ((22, 4), 42),
                ((24, 5), 25), ((26, 11), 8), ((20, 20), 0), ((100, 0), 0)]
    for error, weight in expected:
        vector = (300, -200)
        warped = (-300 + error[0], 200 + error[1])
        assert model.consistency_weight(config, vector, warped) == weight, error


def test_threshold_scales_with_magnitude():
    # M = 10000 + 8100, T = (4 * 18100 >> 8) + 256 = 538, E = 100, 800 >= 538
    assert model.consistency_weight(model.Config(), (100, 0), (-90, 0)) == 110
    assert model.consistency_weight(model.Config(alpha=0, beta=100), (100, 0), (-90, 0)) == 0


def test_out_of_window_at_each_edge():
    height = 20
    window = window_of(blank(height))

    def inside(row, column, vector):
        return model.warp(window, model.FORWARD, row, column, vector) is not None

    # west and east columns
    assert inside(10, 8, (-8 * 64, 0))
    assert not inside(10, 8, (-8 * 64 - 1, 0))
    assert inside(10, 23, (7 * 64 + 63, 0))
    assert not inside(10, 23, (8 * 64, 0))

    # rows above and below
    assert inside(10, 16, (0, -8 * 64))
    assert not inside(10, 16, (0, -8 * 64 - 1))
    assert inside(10, 16, (0, 7 * 64 + 63))
    assert not inside(10, 16, (0, 8 * 64))

    # stripe rows
    assert inside(3, 16, (0, -3 * 64))
    assert not inside(3, 16, (0, -4 * 64))
    assert inside(height - 2, 16, (0, 0))
    assert not inside(height - 1, 16, (0, 0))


def test_out_of_frame_columns_flag_the_warp():
    window = window_of(blank(), out_of_frame_columns=range(24, 32))
    assert model.warp(window, model.FORWARD, 10, 22, (63, 0)) is not None
    assert model.warp(window, model.FORWARD, 10, 22, (64, 0)) is None


# ============================================================================
# Iterations
# ============================================================================

def test_weighted_mean_rounding_of_negative_values():
    assert model.weighted_mean([(1, (-3, 3)), (1, (0, 0))]) == (-1, 2)
    assert model.weighted_mean([(1, (-5, 5)), (1, (0, 0))]) == (-2, 3)
    assert model.weighted_mean([(3, (-1, 1)), (1, (0, 0))]) == (-1, 1)
    assert model.weighted_mean([(0, (-1, 1))]) is None


def test_fill_coefficients():
    config = model.Config(fill_weight=32)
    coefficients = [model.fill_coefficient(config, 3, weight) for weight in (0, 1, 2, 3, 8, 127)]
    assert coefficients == [0, 32, 32, 0, 8, 127]


def test_fill_code_and_reuse():
    forward = blank()
    for row in range(9, 12):
        for column in range(15, 18):
            forward[row][column] = (90, -9)
    forward[10][16] = (-500, 700)
    window = window_of(forward)
    for row in range(20):
        for column in range(32):
            window.word(model.FORWARD, row, column).weight = 127
    centre = window.word(model.FORWARD, 10, 16)
    centre.weight = 0
    config = model.Config(low_weight=64, fill_weight=32)

    # iteration 1 ignores the centre, iteration 2 counts code 1 at W_FILL
    model.iterate(window, config, 1, model.FORWARD, 10, range(16, 17))
    assert centre.slots[1] == (90, -9) and centre.weight == 1
    centre.slots[1] = (-500 + 90, 700 - 9)
    model.iterate(window, config, 2, model.FORWARD, 10, range(16, 17))
    expected = ((2 * (8 * 127 * 90 + 32 * -410) + 1048) // 2096,
                (2 * (8 * 127 * -9 + 32 * 691) + 1048) // 2096)
    assert centre.slots[0] == expected and centre.weight == 1


def test_zero_sum_copies():
    window = window_of(blank())
    centre = window.word(model.FORWARD, 10, 16)
    centre.slots[0] = (5, -5)
    model.iterate(window, model.Config(), 1, model.FORWARD, 10, range(16, 17))
    assert centre.slots[1] == (5, -5) and centre.weight == 0


# ============================================================================
# Schedule and partition
# ============================================================================

def test_schedule_work_count():
    height = 24
    for iterations in range(7):
        passes = sum(len(work.columns)
                     for step in range(model.stripe_steps(iterations, height))
                     for work in model.step_work(step, iterations, height)
                     if work.kind != "readout")
        assert passes == height * model.vector_passes_per_row(iterations)
    assert model.vector_passes_per_row(6) == 154


def test_order_inside_a_step_does_not_matter():
    import random
    rng = random.Random(5)
    fields = [[[(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(32)]
               for _ in range(18)] for _ in range(2)]
    beats = model.stripe_fill(*fields)
    config = model.Config(iterations=6)
    expected = model.Partition().run(config, beats)

    original = model.step_work

    def reversed_work(step, iterations, height=None):
        work = original(step, iterations, height)
        passes = [item for item in work if item.kind != "readout"]
        return passes[::-1] + [item for item in work if item.kind == "readout"]

    model.step_work = reversed_work
    try:
        assert model.Partition().run(config, beats) == expected
    finally:
        model.step_work = original


def test_banks_of_a_neighbourhood():
    for row in range(4):
        for column in range(31):
            for field_index in model.FIELDS:
                banks = {model.Window.bank(field_index, row + r, column + c) for r in (0, 1) for c in (0, 1)}
                assert banks == set(range(4 * field_index, 4 * field_index + 4))
    assert model.Window.address(17, 9) == 0x84


def test_row_marks_on_results():
    results = model.Partition().run(model.Config(iterations=2), model.stripe_fill(blank(5), blank(5)))
    assert len(results) == 5 * 16
    assert all(beat.first_row for beat in results[:16])
    assert all(beat.last_row for beat in results[-16:])
    assert not any(beat.first_row or beat.last_row for beat in results[16:-16])


# ============================================================================
# Formats and top
# ============================================================================

def test_encodings():
    beat = model.FillBeat(9, (1, -1), (-2, 3), first_row=True, out_of_frame=True)
    word = beat.encode()
    assert word >> 56 == 0b10101001
    assert word & model.SLOT_MASK == (0x3FFF << 14) | 1
    assert model.FillBeat.decode(word) == beat
    assert model.Result((1, -1), 127, 1).encode() == (3 << 29) | (1 << 28) | (0x3FFF << 14) | 1
    assert model.Result((0, 0), 93, 0).output_slot(True) == (2 << 30) | (1 << 28)


@pytest.mark.parametrize("partitions, row_beats", [(6, 28), (8, 36)])
def test_partial_group_beats(partitions, row_beats):
    frame = model.FrameConfig(partitions + 3, 10, model.Config(iterations=2), partitions=partitions)
    assert frame.group_sizes() == [partitions, 3]
    assert frame.input_beats() == 10 * row_beats + 10 * 16
    assert frame.output_beats() == 10 * (row_beats - 4) + 10 * 12

    columns = 16 * (partitions + 3)
    forward = [[(column, row) for column in range(columns)] for row in range(10)]
    streams = model.input_stream(frame, forward, forward, lambda *position: ZERO)
    assert [len(stream) for stream in streams] == [10 * row_beats + 160] * 2
    groups = model.deal(frame, *streams)
    assert [len(fills) for fills in groups] == [partitions, 3]
    assert all(len(beats) == 32 * 10 for fills in groups for beats in fills)

    last = groups[1][2]
    assert [beat.out_of_frame for beat in last[:32]] == [False] * 24 + [True] * 8
    assert last[8].forward == (16 * partitions + 32, 0)


@pytest.mark.parametrize("partitions, max_iterations", UNITS)
def test_output_order_and_start_mark(partitions, max_iterations):
    frame = model.FrameConfig(partitions + 1, 3, model.Config(iterations=1), partitions=partitions)
    columns = 16 * frame.width
    forward = [[(column, row) for column in range(columns)] for row in range(3)]
    streams = model.input_stream(frame, forward, forward, lambda *position: ZERO)
    report = model.Top(partitions, max_iterations).run_frame(frame, *streams)
    assert len(report.forward) == frame.output_beats() == 3 * 4 * partitions + 3 * 4

    # each output row of a group runs over its stripes from west to east
    first_slots = [report.forward[4 * partitions * row] & model.SLOT_MASK for row in range(3)]
    assert [model.unpack_vector(slot)[1] for slot in first_slots] == [0, 1, 2]
    last_group = report.forward[3 * 4 * partitions]
    assert model.unpack_vector(last_group)[0] == 16 * partitions
    assert report.forward[0] >> model.START_OF_FRAME_BIT & 1
    assert not any(beat >> model.START_OF_FRAME_BIT & 1 for beat in report.forward[1:])


@pytest.mark.parametrize("partitions, max_iterations", UNITS)
def test_iterations_saturate_at_the_unit_limit(partitions, max_iterations):
    top = model.Top(partitions, max_iterations)
    for written in range(model.PARTITION_ITERATIONS + 1):
        frame = model.FrameConfig(1, 2, model.Config(iterations=written), partitions=partitions)
        assert top.frame_config(frame).iterations == min(written, max_iterations)


def test_frame_of_another_size_is_refused():
    frame = model.FrameConfig(8, 2, partitions=8)
    with pytest.raises(ValueError):
        model.Top(6, 5).frame_config(frame)
    with pytest.raises(ValueError):
        model.Top(8, 7)


def test_junk_beats_are_discarded():
    frame = model.FrameConfig(1, 2, model.Config(iterations=0), partitions=6)
    forward = [[(1, 1)] * 16 for _ in range(2)]
    streams = model.input_stream(frame, forward, forward, lambda *position: ZERO)
    junk = [0x1234 << 64, 0xFFFF << 32]
    joined, discarded, errors = model.join_streams(junk + streams[0], streams[1], [frame])
    assert discarded == [2, 0] and errors == 0
    assert joined[0][0] == streams[0]


# ============================================================================
# Committed cases
# ============================================================================

def test_committed_cases_match_the_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, stdout=subprocess.DEVNULL)
    committed = ROOT / "tests" / "cases"
    folders = sorted(path.name for path in tmp_path.iterdir())
    assert folders == ["partition", "top", "top8"]
    for folder in folders:
        for generated in sorted((tmp_path / folder).rglob("*.hex")):
            relative = generated.relative_to(tmp_path)
            assert filecmp.cmp(generated, committed / relative, shallow=False), relative


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))

"""Tests of the groyne-cdr reference model."""

import copy
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import cdr_model as model
import make_cases

VALID = 1 << 64
UNIT = 1 << 24
HALF = 1 << 23
CASES = pathlib.Path(__file__).resolve().parent / "cases"


def wrap(value):
    return model.signed(value, 24)


def edge_word(slots):
    word = VALID
    for slot, (rising, position) in enumerate(slots[:model.SLOTS]):
        word |= (0x8000 | rising << 14 | position << 2) << (16 * slot)
    return word


def rising_positions(times, blocks):
    """Edge words of rising edges at the given sample times, first four of each block."""
    times = np.sort(np.asarray(times))
    block = np.floor((times + 1) / model.SAMPLES).astype(np.int64)
    position = np.floor((times + 1 - model.SAMPLES * block) * 256).astype(np.uint64)
    keep = (block >= 0) & (block < blocks)
    block = block[keep]
    position = position[keep]
    rank = np.arange(block.size) - np.searchsorted(block, block)
    low = np.zeros(blocks, dtype=np.uint64)
    for slot in range(model.SLOTS):
        chosen = rank == slot
        low[block[chosen]] |= (np.uint64(0xC000) | position[chosen] << np.uint64(2)) << np.uint64(16 * slot)
    return [word | VALID for word in low.tolist()]


def front_blocks(front, blocks, valid=True):
    return [front.block(list(samples), valid) for samples in blocks]


def slots_of(word):
    return [(rising, position) for valid, rising, position in model.word_slots(word) if valid]


def rising_tie(records, lane=0):
    """Mean TIE in UI of the rising slots of one lane's record, or None."""
    values = []
    for slot in range(model.SLOTS):
        valid, rising, tie = model.record_tie(records[lane], slot)
        if valid and rising:
            values.append(tie / 16384)
    return sum(values) / len(values) if values else None


def run_words(groyne, words_by_lane):
    """Step the top with edge words; return per-step records."""
    result = []
    for step in range(len(words_by_lane[0])):
        records, _ = groyne.step_words([words[step] for words in words_by_lane])
        result.append(records)
    return result


# Thresholds, hysteresis and crossings

def test_hysteresis_gives_one_rising_edge():
    front = model.ChannelFront(140, 116)
    low, edge = front_blocks(front, [[100] * 16, [120, 135, 141, 138, 143, 170] + [170] * 10])
    assert slots_of(low) == []
    assert slots_of(edge) == [(1, 2 * 256 + 256 * 5 // 6)]
    assert front.dropped == 0


def test_crossing_across_block_boundary_uses_kept_sample():
    front = model.ChannelFront(144, 112)
    _, edge = front_blocks(front, [[30] * 15 + [100], [200] * 16])
    assert slots_of(edge) == [(1, 256 * 44 // 100)]

    front = model.ChannelFront(144, 112)
    _, edge = front_blocks(front, [[200] * 15 + [130], [20] * 16])
    assert slots_of(edge) == [(0, 256 * 18 // 110)]


def test_invalid_block_clears_kept_sample_and_keeps_hysteresis():
    front = model.ChannelFront(144, 112)
    words = front_blocks(front, [[30] * 16], True)
    assert front.block([255] * 16, False) == 0
    words = front_blocks(front, [[200] * 5 + [20] * 11])
    assert slots_of(words[0]) == [(0, 5 * 256 + 256 * 88 // 180)]

    front = model.ChannelFront(144, 112)
    front_blocks(front, [[200] * 16])
    front.block([0] * 16, False)
    words = front_blocks(front, [[130, 130, 50] + [50] * 13])
    assert slots_of(words[0]) == [(0, 2 * 256 + 256 * 18 // 80)]

    front = model.ChannelFront(144, 112)
    words = front_blocks(front, [[30] * 16, [200] * 16])
    assert slots_of(words[1]) == [(1, 256 * 114 // 170)]


def test_fraction_limit_and_effective_thresholds():
    front = model.ChannelFront(144, 112)
    _, rise, fall = front_blocks(front, [[0] * 16, [100, 144] + [200] * 14, [112] + [0] * 15])
    assert slots_of(rise) == [(1, 256 + 255)]
    assert slots_of(fall) == [(0, 255)]

    assert model.effective_thresholds(0, 200) == (1, 0)
    assert model.effective_thresholds(50, 80) == (50, 49)
    front = model.ChannelFront(0, 200)
    _, word = front_blocks(front, [[0] * 16, [0, 1, 0, 1] + [1] * 12])
    assert slots_of(word) == [(1, 256 + 255), (0, 2 * 256 + 255), (1, 3 * 256 + 255)]


def test_more_than_four_crossings_are_dropped_and_counted():
    front = model.ChannelFront(144, 112)
    _, word = front_blocks(front, [[0] * 16, [255, 0] * 8])
    assert slots_of(word) == [(1, 144), (0, 256 + 143), (1, 512 + 144), (0, 768 + 143)]
    assert front.dropped == 12

    front.dropped = model.COUNT_MAX - 3
    front.block([255, 0] * 8, True)
    assert front.dropped == model.COUNT_MAX


# Records and histograms

def test_record_slot_and_histogram_bin():
    back = model.ChannelBack()
    psi = (UNIT - 5000) % UNIT
    freq = 0x400000
    word = edge_word([(1, 3), (0, 700)])
    record = back.record(psi, freq, word, True)
    first = (psi + ((3 * freq + 128) >> 8)) % UNIT
    second = (psi + ((700 * freq + 128) >> 8)) % UNIT
    assert model.record_tie(record, 0) == (1, 1, wrap(first) >> 10)
    assert model.record_tie(record, 1) == (1, 0, wrap(second) >> 10)
    assert record >> 32 == 0
    assert back.hist[0][((first >> 17) + 64) % 128] == 1
    assert back.hist[1][((second >> 17) + 64) % 128] == 1
    assert back.hist[0][64] == 1 and first < (1 << 17)

    assert back.record(psi, freq, word, False) == 0
    back.hist[2][64] = model.COUNT_MAX
    back.record(0, freq, edge_word([(1, 0), (1, 0), (1, 0)]), True)
    assert back.hist[2][64] == model.COUNT_MAX


def test_record_latency_is_24_cycles():
    groyne = model.Groyne(lanes=1)
    words = [VALID] * 80
    words[40] = edge_word([(1, 100)])
    steps = run_words(groyne, [words])
    hits = [step for step, records in enumerate(steps) if records[0]]
    assert hits == [64]
    phase = (16 * 0x400000 * 53) % UNIT
    edge = (phase + ((100 * 0x400000 + 128) >> 8)) % UNIT
    assert model.record_tie(steps[64][0], 0) == (1, 1, wrap(edge) >> 10)


def test_loop_corrects_phase_18_cycles_after_the_block():
    config = model.Config(load_phase=0)
    free = model.Groyne(config, lanes=1)
    steered = model.Groyne(config, lanes=1)
    words = [VALID] * 60
    words[20] = edge_word([(1, 1000)])
    run_words(free, [[VALID] * 60])
    run_words(steered, [words])
    changed = [t for t in range(60) if free.phase[t] != steered.phase[t]]
    assert changed[0] == 38


# R1: half-UI advance and drift

def jittered_clock_words(unit, blocks, jitter_ui, seed, offset=0.3):
    rng = np.random.default_rng(seed)
    count = int(blocks * model.SAMPLES / unit) + 2
    times = offset + unit * np.arange(count) + rng.normal(0.0, jitter_ui * unit, count)
    return rising_positions(times, blocks)


def test_half_ui_advance_channel_phase_tracks_unwrapped_average():
    load_freq = 0x680000
    unit = UNIT / load_freq
    config = model.Config(load_freq=load_freq, kp=3, ki=11)
    config.channels[1].coef = [16384, 0, 0, 0, 0, 0, 0]
    groyne = model.Groyne(config, lanes=2)

    blocks = 600
    rows = 48 + blocks
    edges = make_cases.clock_edges(48 * 16 - 0.5, rows * 16, unit, 48 * 16 + 0.7,
                                   make_cases.combined_jitter(unit, 0.01, 0.0, 1.0, 0.0, np.random.default_rng(3)))
    samples = make_cases.waveform(edges, rows * 16, 20, 235, 0.12, 0.0, np.random.default_rng(4))
    samples = samples.reshape(rows, 16)
    idle = [0] * 16

    errors = []
    naive = []
    ties = []
    fref = groyne.loop.fref
    for step in range(rows):
        records, _ = groyne.step([samples[step].tolist(), idle], 1)
        t = step - model.TIE_DELAY + model.PHASE_LEAD
        if step < 200:
            continue
        phase = groyne.phase[t % model.HISTORY]
        previous = groyne.phase[(t - 1) % model.HISTORY]
        advance = 16 * fref + wrap(phase - previous - 16 * fref)
        average = phase - advance / 2
        errors.append(wrap(int(groyne.psi[1] - average - 8 * fref)))
        naive.append(wrap(int(groyne.psi[1] - (phase + previous) / 2 - 8 * fref)))
        ties.append(rising_tie(records))

    assert max(abs(error) for error in errors) <= 1
    assert abs(sum(errors) / len(errors)) < 1
    flips = sum(abs(error) > UNIT // 4 for error in naive)
    assert flips > len(naive) // 5
    assert max(abs(tie) for tie in ties) < 0.25


def rounded_taps():
    weights = np.exp(-0.5 * ((np.arange(model.TAPS) - 2.3) / 1.4) ** 2)
    taps = [int(round(32768 * value / weights.sum() * 1.0007)) for value in weights]
    assert sum(taps) != 32768
    return taps


@pytest.mark.long
def test_million_cycles_no_drift_against_nco():
    cycles = 1_000_000
    load_freq = 0x680000
    unit = UNIT / load_freq
    taps = rounded_taps()
    config = model.Config(load_freq=load_freq, kp=3, ki=11)
    config.channels[0].coef = model.tail_sums(taps)
    groyne = model.Groyne(config, lanes=1)
    words = jittered_clock_words(unit * (1 + 150e-6), cycles, 0.01, 7)

    difference = np.zeros(cycles, dtype=np.int64)
    phases = np.zeros(cycles, dtype=np.int64)
    devs = np.zeros(cycles, dtype=np.int64)
    step_words = groyne.step_words
    phase_ring = groyne.phase
    dev_ring = groyne.dev
    for step in range(cycles):
        step_words([words[step]])
        t = (step - 11) % model.HISTORY
        phases[step] = phase_ring[t]
        devs[step] = dev_ring[t]
        difference[step] = phase_ring[t] - groyne.psi[0]
    difference = (difference + HALF) % UNIT - HALF

    # Rounding stays within half an LSB: psi - P + sum g d / 2^15
    gains = np.array(config.channels[0].coef, dtype=np.int64)
    exact = np.convolve(devs, gains)[:cycles]
    residual = exact[1000:] - (difference[1000:] << 15)
    assert residual.min() >= -(1 << 14) and residual.max() < (1 << 14)

    settled = difference[1000:]
    window = cycles // 10
    assert np.abs(settled).max() > 0
    assert abs(settled[:window].mean() - settled[-window:].mean()) < 64

    # The same rounded taps on the unwrapped phase drift without limit
    steps = (np.diff(phases[1000:]) - 16 * load_freq + HALF) % UNIT - HALF + 16 * load_freq
    unwrapped = np.concatenate([[0], np.cumsum(steps)]).astype(float)
    direct = np.convolve(unwrapped, np.array(taps) / 32768.0)[:unwrapped.size]
    drift = (direct - unwrapped)[model.TAPS:]
    assert abs(drift[-1] - drift[0]) > UNIT


# R2: load and coefficient commit

def locked_free_running(coef, seed=1):
    """A one-lane top locked to a clock 300 ppm off LOAD_FREQ, then left with no edges."""
    config = model.Config(load_freq=0x300000, kp=3, ki=11)
    config.channels[0].coef = coef
    groyne = model.Groyne(config, lanes=1)
    words = jittered_clock_words(UNIT / 0x300000 * (1 - 300e-6), 1500, 0.01, seed)
    run_words(groyne, [words + [0] * 40])
    return groyne


def test_load_passes_through_channel_phase_in_one_step():
    coef = model.tail_sums(rounded_taps())
    base = locked_free_running(coef)
    dev = base.loop.dev
    assert dev != 0
    target = (base.loop.phase + 0x123456) % UNIT
    delta = 0x2468AC

    runs = []
    for load_phase in (target, (target + delta) % UNIT):
        groyne = copy.deepcopy(base)
        groyne.loop.load_phase = load_phase
        groyne.request_load()
        load_step = groyne.cycle
        psi = {}
        for _ in range(40):
            groyne.step_words([VALID])
            psi[groyne.cycle - 1 - model.TIE_DELAY + model.PHASE_LEAD] = groyne.psi[0]
        runs.append(psi)

    for t in runs[0]:
        expected = delta if t >= load_step else 0
        assert (runs[1][t] - runs[0][t]) % UNIT == expected

    history = sum(gain * dev for gain in coef[1:])
    assert runs[0][load_step] == (target - ((history + (1 << 14)) >> 15)) % UNIT


def test_coefficient_commit_keeps_dc_gain_one():
    groyne = locked_free_running([0] * (model.TAPS - 1), seed=2)
    assert groyne.loop.dev != 0
    rng = np.random.default_rng(9)
    sets = [model.tail_sums(rounded_taps()), [16384, 0, 0, 0, 0, 0, 0]]
    sets += [[int(value) for value in rng.integers(-20000, 20000, model.TAPS - 1)] for _ in range(4)]

    for coef in sets:
        groyne.commit(0, [value & 0xFFFF for value in coef])
        trace = []
        for _ in range(12):
            groyne.step_words([VALID])
            t = groyne.cycle - 1 - model.TIE_DELAY + model.PHASE_LEAD
            trace.append((groyne.psi[0], groyne.phase[t % model.HISTORY]))
        for (psi, phase), (next_psi, next_phase) in zip(trace, trace[1:]):
            assert (next_psi - psi) % UNIT == (next_phase - phase) % UNIT


def test_coefficient_commit_while_tracking_keeps_phase_bounded():
    config = model.Config(load_freq=0x300000, kp=3, ki=11)
    groyne = model.Groyne(config, lanes=1)
    words = jittered_clock_words(UNIT / 0x300000 * (1 + 400e-6), 3000, 0.01, 4)
    rng = np.random.default_rng(5)
    worst = 0
    for step in range(3000):
        if step % 500 == 250:
            coef = [int(value) for value in rng.integers(-12000, 12000, model.TAPS - 1)]
            groyne.commit(0, [value & 0xFFFF for value in coef])
        groyne.step_words([words[step]])
        t = step - model.TIE_DELAY + model.PHASE_LEAD
        if step > 400:
            worst = max(worst, abs(wrap(groyne.psi[0] - groyne.phase[t % model.HISTORY])))
    assert worst < UNIT // 64


# R3: loop gain and stability

def step_response(edges_per_block, kp=3, ki=11, step_ui=0.125, blocks=400, reciprocal=None):
    unit = model.SAMPLES // edges_per_block
    config = model.Config(load_phase=HALF, load_freq=UNIT // unit, kp=kp, ki=ki)
    groyne = model.Groyne(config, lanes=1)
    words = []
    for block in range(blocks):
        shift = int(step_ui * unit * 256) if block >= 100 else 0
        slots = [(1, (unit * 256) // 2 + k * unit * 256 + shift) for k in range(edges_per_block)]
        words.append(edge_word(slots))
    return [rising_tie(records) for records in run_words(groyne, [words])]


def test_step_response_independent_of_edge_count():
    one = step_response(1)
    four = step_response(4)
    traffic = [(a, b) for a, b in zip(one, four) if a is not None]
    assert len(traffic) > 250
    assert max(abs(a) for a, _ in traffic) > 0.1
    assert max(abs(a - b) for a, b in traffic) < 0.002
    assert abs(traffic[-1][0]) < 0.001


def locks(kp, ki, blocks=2000):
    trace = step_response(4, kp=kp, ki=ki, step_ui=0.2, blocks=blocks)
    return max(abs(value) for value in trace[-300:]) < 0.005


ORIGINAL_LOOP_INIT = model.Loop.__init__


def unclamped_loop_init(self, kp, ki, load_phase, load_freq):
    ORIGINAL_LOOP_INIT(self, kp, ki, load_phase, load_freq)
    self.kp = kp


def test_kp_floor():
    assert model.Loop(0, 11, 0, 0).kp == 2
    assert model.Loop(5, 11, 0, 0).kp == 5


def test_largest_stable_gain(monkeypatch):
    # kp below 2 acts as 2 in the design; lift that floor to show why it is there
    monkeypatch.setattr(model.Loop, "__init__", unclamped_loop_init)
    stable_kp = next(kp for kp in range(16) if locks(kp, 15))
    stable_ki = [ki for ki in range(16) if locks(stable_kp, ki)]
    print(f"largest stable proportional gain: kp = {stable_kp}; stable ki for it: {stable_ki}")
    assert stable_kp == 2
    assert stable_ki == list(range(10, 16))
    assert locks(3, 11)


def test_reset_gains_lock():
    config = model.Config()
    assert locks(config.kp, config.ki)


# BIST

def test_march_sequence():
    commands = model.march_commands()
    assert len(commands) == 4 * 10 * 256
    assert all(command >> 13 == 1 for command in commands)
    assert sum(command >> 12 & 1 for command in commands) == 4 * 5 * 256
    first = commands[:256]
    assert all(command >> 12 & 1 and not command & 1 for command in first)
    assert [command >> 3 & 255 for command in first] == list(range(256))
    down = commands[5 * 256:7 * 256]
    assert [command >> 3 & 255 for command in down[::2]] == list(range(255, -1, -1))
    assert [(command >> 11 & 1, command & 1) for command in down[:2]] == [(1, 0), (0, 1)]
    assert {command >> 1 & 3 for command in commands[-2560:]} == {3}
    assert model.background_word(3, 0, 64) == 0x0F0F0F0F0F0F0F0F
    assert model.background_word(1, 1, 32) == 0xAAAAAAAA


def test_misr_signature():
    cycles = len(model.march_commands()) + 40
    golden = model.golden_signature(cycles)
    assert golden == model.golden_signature(cycles)

    state = model.MISR_SEED
    for _ in range(32):
        state = model.misr_step(state, 0)
    reference = 0xFFFFFFFF
    for _ in range(32):
        reference = ((reference << 1) & 0xFFFFFFFF) ^ (0x00400007 if reference >> 31 else 0)
    assert state == reference

    for position in (0, 5000, cycles - 1):
        for bit in (0, 15):
            state = model.MISR_SEED
            for cycle in range(cycles):
                state = model.misr_step(state, (1 << bit) if cycle == position else 0)
            assert state != golden


# Vector cases

@pytest.mark.parametrize("name", ["workload", "r1"])
def test_case_files_are_current(tmp_path, name):
    getattr(make_cases, name)(tmp_path)
    for suffix in ("cfg", "stim", "exp0", "exp1", "len"):
        path = f"{name}.{suffix}.memh"
        assert (CASES / path).read_text() == (tmp_path / path).read_text(), path


@pytest.mark.parametrize("name", ["workload", "r1"])
def test_case_file_format(name):
    rows = int((CASES / f"{name}.len.memh").read_text().strip(), 16)
    stimulus = (CASES / f"{name}.stim.memh").read_text().split()
    assert len(stimulus) == rows and all(len(line) == 258 for line in stimulus)
    for index in (0, 1):
        expected = (CASES / f"{name}.exp{index}.memh").read_text().split()
        assert len(expected) == rows and all(len(line) == 129 for line in expected)
        assert all(int(line[0], 16) == 1 for line in expected)
        for row in range(make_cases.IDLE_BLOCKS):
            assert int(expected[row], 16) == 1 << 512
    for line in (CASES / f"{name}.cfg.memh").read_text().split():
        word = int(line, 16)
        assert len(line) == 16 and word >> 60 <= 8 and (word >> 48) & 0xFFF == 0
    assert (CASES / f"{name}.txt").read_text().startswith(f"Case {name}, generated by model/make_cases.py.")
    assert all(int(line[:2], 16) == 0xFF for line in stimulus)


# Deviation range

def test_deviation_saturates_at_both_limits():
    loop = model.Loop(2, 11, 0, 0x300000)
    errors = []
    for mean in [-HALF] * 200:
        loop.edge(mean)
        errors.append(loop.dev)
    assert max(errors) == model.DEV_MAX
    loop = model.Loop(2, 11, 0, 0x300000)
    errors = []
    for mean in [HALF - 1] * 200:
        loop.edge(mean)
        errors.append(loop.dev)
    assert min(errors) == model.DEV_MIN


def test_deviation_holds_normal_tracking():
    # 300 ppm off at 8 UI a cycle plus the largest proportional term at kp = 2
    loop = model.Loop(2, 15, 0, (1 << 23) - 1)
    loop.freq = loop.fref - int(loop.fref * 300e-6)
    loop.edge(HALF - 1)
    loop.edge(None)
    assert model.DEV_MIN < loop.dev < model.DEV_MAX

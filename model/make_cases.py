"""Generate the testbench's vector cases in tests/cases from the reference model."""

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cdr_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
IDLE_BLOCKS = 48
PREROLL = 64
UNIT = 1 << 24


# Waveforms

def waveform(edges, count, low, high, tau, noise, rng):
    """Samples 0..count-1 of a level that toggles at the given times, starting low."""
    times = np.sort(np.asarray(edges, dtype=float))
    grid = np.arange(count, dtype=float)
    level = (np.searchsorted(times, grid, side="right") & 1).astype(float)

    # Soften each step with a logistic edge
    reach = int(math.ceil(10 * tau)) + 1
    offsets = np.arange(-reach, reach + 1)
    signs = np.where(np.arange(times.size) & 1, -1.0, 1.0)
    for start in range(0, times.size, 4096):
        chunk = times[start:start + 4096]
        index = np.floor(chunk)[:, None].astype(int) + offsets[None, :]
        inside = (index >= 0) & (index < count)
        delta = index - chunk[:, None]
        shape = 0.5 * (1.0 + np.tanh(delta / (2.0 * tau))) - (delta >= 0)
        np.add.at(level, index[inside], (signs[start:start + 4096, None] * shape)[inside])

    values = low + (high - low) * level + rng.normal(0.0, noise, count)
    return np.clip(np.rint(values), 0, 255).astype(np.uint8)


def clock_edges(start, end, unit, phase, jitter):
    """Rising and falling times of a clock with period unit (samples) and jitter (samples)."""
    first = math.ceil((start - phase) / unit)
    last = math.floor((end - phase) / unit)
    rising = phase + unit * np.arange(first, last + 1)
    falling = rising + unit / 2
    edges = np.sort(np.concatenate([rising, falling]))
    edges = edges + jitter(edges)
    return edges[(edges > start) & (edges < end)]


def data_edges(start, end, bit, phase, jitter, rng, repeat=0.15, spacing=8):
    """Transition times of NRZ data with at most one repeated bit in any spacing bit times."""
    first = math.ceil((start - phase) / bit)
    last = math.floor((end - phase) / bit)
    boundaries = phase + bit * np.arange(first, last + 1)
    keep = np.ones(boundaries.size, dtype=bool)
    since = spacing
    for index in range(boundaries.size):
        if since >= spacing and rng.random() < repeat:
            keep[index] = False
            since = 0
        else:
            since += 1
    edges = boundaries[keep]
    edges = edges + jitter(edges)
    return edges[(edges > start) & (edges < end)]


def combined_jitter(unit, random_ui, sine_ui, sine_period, sine_phase, rng):
    """Random plus sinusoidal jitter in samples, as a function of edge time."""
    def jitter(times):
        sine = sine_ui * unit * np.sin(2 * np.pi * times / sine_period + sine_phase)
        return sine + rng.normal(0.0, random_ui * unit, times.size)
    return jitter


def no_jitter(times):
    return np.zeros(times.size)


# Configuration writes

def top_writes(load_freq, load_phase=0, lane=0, kp=3, ki=11):
    return [
        (0, model.ADDR_LANE, lane),
        (0, model.ADDR_LOOP_GAIN, ki << 8 | kp),
        (0, model.ADDR_LOAD_PHASE, load_phase),
        (0, model.ADDR_LOAD_FREQ, load_freq),
    ]


def channel_writes(lane, rise, fall, offset, coef):
    node = 1 + lane
    writes = [(node, model.ADDR_THRESH, fall << 8 | rise), (node, model.ADDR_OFFSET, offset)]
    if coef is not None:
        for tap, value in enumerate(coef):
            writes.append((node, model.ADDR_COEF_SHADOW + tap, value & 0xFFFF))
        writes.append((node, model.ADDR_COEF_COMMIT, 1))
    return writes


def q15_taps(weights):
    """Taps rounded to Q1.15, so their sum need not be exactly one."""
    total = sum(weights)
    return [int(round(32768 * weight / total)) for weight in weights]


# Model run

def expected(writes, blocks, valid, alignment):
    """Port rows {tie_valid, tie_data} 24 cycles after each stimulus row."""
    config = model.config_from_writes(writes)
    groyne = model.Groyne(config)
    idle = np.zeros((model.LANES, model.SAMPLES), dtype=np.uint8)
    for _ in range(PREROLL + alignment):
        groyne.step(idle, 0)

    rows = []
    for row in range(blocks.shape[0] + model.TIE_DELAY):
        if row < blocks.shape[0]:
            samples = blocks[row].tolist()
            records, tie_valid = groyne.step(samples, valid)
        else:
            records, tie_valid = groyne.step(idle, 0)
        if row >= model.TIE_DELAY:
            rows.append((tie_valid, model.pack_records(records)))
    return rows


def slot_counts(blocks, writes, valid):
    """Valid slots of every block and lane, from a fresh front end."""
    config = model.config_from_writes(writes)
    fronts = [model.ChannelFront(channel.rise, channel.fall) for channel in config.channels]
    counts = np.zeros((blocks.shape[0], model.LANES), dtype=int)
    for row in range(blocks.shape[0]):
        for lane in range(model.LANES):
            word = fronts[lane].block(blocks[row, lane].tolist(), (valid >> lane) & 1)
            counts[row, lane] = sum(slot[0] for slot in model.word_slots(word))
    return counts


def write_case(name, writes, blocks, valid, aligned, description, folder):
    folder.mkdir(parents=True, exist_ok=True)
    rows = blocks.shape[0]

    with open(folder / f"{name}.cfg.memh", "w") as handle:
        for node, address, data in writes:
            handle.write(f"{node << 60 | address << 32 | data:016x}\n")

    with open(folder / f"{name}.stim.memh", "w") as handle:
        for row in range(rows):
            handle.write(f"{model.pack_samples(blocks[row], valid):0258x}\n")

    alignments = (0,) if aligned else (0, 1)
    outputs = []
    for alignment in alignments:
        result = expected(writes, blocks, valid, alignment)
        outputs.append(result)
    if aligned:
        outputs.append(outputs[0])
    for index, result in enumerate(outputs):
        with open(folder / f"{name}.exp{index}.memh", "w") as handle:
            for tie_valid, data in result:
                handle.write(f"{tie_valid << 512 | data:0129x}\n")

    with open(folder / f"{name}.len.memh", "w") as handle:
        handle.write(f"{rows:x}\n")

    with open(folder / f"{name}.txt", "w") as handle:
        handle.write(f"Case {name}, generated by model/make_cases.py.\n\n")
        handle.write(description.strip() + "\n")
    return outputs


# Cases

def workload(folder=CASES, traffic=2000, seed=11):
    rng = np.random.default_rng(seed)
    load_freq = 3 << 20
    unit_nominal = UNIT / load_freq
    unit = unit_nominal * (1 + 200e-6)
    rows = IDLE_BLOCKS + traffic
    count = rows * model.SAMPLES
    start = IDLE_BLOCKS * model.SAMPLES - 0.5

    lanes = [
        # rise, fall, low, high, tau, noise, skew (UI), offset (UI), coef
        (150, 100, 30, 220, 0.35, 1.5, 0.00, 0.000, None),
        (140, 110, 40, 210, 0.45, 2.0, 0.13, 0.870, None),
        (160, 96, 20, 235, 0.40, 1.5, 0.27, 0.730, [16384, 0, 0]),
        (130, 90, 25, 190, 0.50, 1.0, 0.41, 0.590, None),
        (170, 120, 60, 240, 0.30, 2.5, 0.05, 0.950, model.tail_sums(q15_taps([0.40, 0.30, 0.20, 0.10]))),
        (145, 105, 35, 215, 0.55, 1.5, 0.33, 0.670, None),
        (135, 95, 15, 200, 0.40, 2.0, 0.21, 0.790, model.tail_sums(q15_taps([1.25, -0.15, -0.10, 0.0]))),
        (155, 115, 45, 225, 0.35, 1.0, 0.47, 0.530, [8192, 4096, 2048]),
    ]

    writes = top_writes(load_freq)
    blocks = np.zeros((rows, model.LANES, model.SAMPLES), dtype=np.uint8)
    sine_period = 257.3 * model.SAMPLES
    for lane, (rise, fall, low, high, tau, noise, skew, offset, coef) in enumerate(lanes):
        jitter = combined_jitter(unit, 0.01, 0.04, sine_period, 0.3, rng)
        phase = start + 1.0 + skew * unit
        if lane == 0:
            edges = clock_edges(start, count, unit, phase, jitter)
        else:
            edges = data_edges(start, count, unit / 2, phase, jitter, rng)
        samples = waveform(edges, count, low, high, tau, noise, rng)
        samples[:IDLE_BLOCKS * model.SAMPLES] = low
        blocks[:, lane, :] = samples.reshape(rows, model.SAMPLES)
        writes += channel_writes(lane, rise, fall, int(round(offset * UNIT)) % UNIT, coef)
    writes.append((0, model.ADDR_NCO_LOAD, 1))

    counts = slot_counts(blocks, writes, 0xFF)
    assert counts[:IDLE_BLOCKS].max() == 0
    assert counts[IDLE_BLOCKS + 1:].min() == 4, "a traffic block has fewer than four crossings"

    description = f"""
All eight lanes carry traffic after {IDLE_BLOCKS} idle blocks, {traffic} traffic blocks in all.
Lane 0 is the clock lane: a clock of UI {unit:.6f} samples (LOAD_FREQ 0x{load_freq:06x},
UI {unit_nominal:.6f} samples, with a 200 ppm offset). Lanes 1 to 7 carry NRZ data at two bits
per UI with at most one repeated bit in any eight. Every edge has 0.01 UI rms random jitter and
0.04 UI of sinusoidal jitter with a period of 257.3 blocks; the edge shape is logistic,
sampled and rounded to 8 bits with Gaussian noise.
LOOP_GAIN is written as kp 3, ki 11. The NCO advances a whole number of UI a cycle, so exp0
and exp1 are equal.
Per lane (rise, fall, offset register, FIR):
""" + "\n".join(
        f"  lane {lane}: {rise}, {fall}, 0x{int(round(offset * UNIT)) % UNIT:06x}, "
        f"g = {coef if coef else 'zero'}" for lane, (rise, fall, _, _, _, _, _, offset, coef) in enumerate(lanes))
    return write_case("workload", writes, blocks, 0xFF, True, description, folder)


def r1(folder=CASES, traffic=600, seed=5):
    rng = np.random.default_rng(seed)
    load_freq = 0x680000
    unit = UNIT / load_freq
    rows = IDLE_BLOCKS + traffic
    count = rows * model.SAMPLES
    start = IDLE_BLOCKS * model.SAMPLES - 0.5

    writes = top_writes(load_freq)
    blocks = np.zeros((rows, model.LANES, model.SAMPLES), dtype=np.uint8)
    clock = clock_edges(start, count, unit, start + 0.7, combined_jitter(unit, 0.01, 0.0, 1.0, 0.0, rng))
    data = data_edges(start, count, unit, start + 1.3, no_jitter, rng, repeat=0.5, spacing=1)
    blocks[:, 0, :] = waveform(clock, count, 20, 235, 0.12, 0.0, rng).reshape(rows, model.SAMPLES)
    blocks[:, 1, :] = waveform(data, count, 20, 235, 0.12, 0.0, rng).reshape(rows, model.SAMPLES)
    blocks[:, 2, :] = blocks[:, 1, :]
    blocks[:IDLE_BLOCKS] = 20
    blocks[:, 3:, :] = 20

    writes += channel_writes(0, 160, 96, 0, None)
    writes += channel_writes(1, 160, 96, 0, [16384, 0, 0])
    writes += channel_writes(2, 160, 96, 0, None)
    writes.append((0, model.ADDR_NCO_LOAD, 1))

    description = f"""
Lane 0 is the clock lane at UI {unit:.6f} samples (LOAD_FREQ 0x{load_freq:06x}): the NCO
advances 6.5 UI a cycle, so its phase alternates by half a UI and exp1 differs from exp0.
The clock has 0.01 UI rms random jitter, and LOOP_GAIN is written as kp 3, ki 11. Lanes 1 and 2 carry the same clean NRZ data at one
bit per UI; lane 1 has the two-tap FIR h = (0.5, 0.5), g[0] = 16384, and lane 2 none.
Lanes 3 to 7 hold a constant low level. Thresholds are rise 160 and fall 96 on lanes 0 to 2
and the reset values elsewhere; every offset is zero. {IDLE_BLOCKS} idle blocks precede
{traffic} traffic blocks. exp0 is for an NCO phase of LOAD_PHASE + j * 16 * LOAD_FREQ at
row 0's edge with j even, exp1 for j odd.
"""
    return write_case("r1", writes, blocks, 0xFF, False, description, folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=["workload", "r1"])
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    arguments = parser.parse_args()
    for name in arguments.cases:
        {"workload": workload, "r1": r1}[name](arguments.out)


if __name__ == "__main__":
    main()

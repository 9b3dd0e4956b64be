"""Bit-accurate, cycle-exact reference model of groyne-cdr."""

from dataclasses import dataclass, field

LANES = 8
SAMPLES = 16
SLOTS = 4
TAPS = 4

PHASE_MOD = 1 << 24
PHASE_MASK = PHASE_MOD - 1
FREQ_MAX = (1 << 23) - 1
DEV_MIN = -(1 << 23)
DEV_MAX = (1 << 23) - 1
COUNT_MAX = (1 << 32) - 1
RECIPROCAL = (0, 65536, 32768, 21845, 16384)

# Latencies in clk_core edges after E(n)
PHASE_LEAD = 13
LOOP_DELAY = 18
WORD_DELAY = 9
PSI_DELAY = 20
TIE_DELAY = 24

HISTORY = 256

# Register addresses
ADDR_THRESH = 0x010
ADDR_OFFSET = 0x011
ADDR_COEF_COMMIT = 0x015
ADDR_COEF_SHADOW = 0x020
ADDR_LANE = 0x010
ADDR_LOOP_GAIN = 0x011
ADDR_LOAD_PHASE = 0x012
ADDR_LOAD_FREQ = 0x013
ADDR_DELAY = 0x014
ADDR_NCO_LOAD = 0x015


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def effective_thresholds(rise, fall):
    high = max(rise, 1)
    return high, min(fall, high - 1)


def tail_sums(taps):
    """Q1.15 tail sums g[m] = h[m+1] + ... + h[TAPS-1] of integer taps."""
    return [sum(taps[m + 1:]) for m in range(len(taps) - 1)]


# Configuration

@dataclass
class ChannelConfig:
    rise: int = 144
    fall: int = 112
    offset: int = 0
    coef: list = field(default_factory=lambda: [0] * (TAPS - 1))


@dataclass
class Config:
    lane: int = 0
    kp: int = 3
    ki: int = 11
    load_phase: int = 0
    load_freq: int = 0x400000
    delay: int = 11
    channels: list = field(default_factory=lambda: [ChannelConfig() for _ in range(LANES)])


def config_from_writes(writes):
    """Configuration after ring writes (node, address, data), node 0 the top."""
    config = Config()
    shadow = [[0] * (TAPS - 1) for _ in range(LANES)]
    for node, address, data in writes:
        if node == 0:
            if address == ADDR_LANE:
                config.lane = data & 7
            elif address == ADDR_LOOP_GAIN:
                config.kp = data & 15
                config.ki = (data >> 8) & 15
            elif address == ADDR_LOAD_PHASE:
                config.load_phase = data & PHASE_MASK
            elif address == ADDR_LOAD_FREQ:
                config.load_freq = data & FREQ_MAX
            elif address == ADDR_DELAY:
                config.delay = data & 127
            continue
        channel = config.channels[node - 1]
        if address == ADDR_THRESH:
            channel.rise = data & 255
            channel.fall = (data >> 8) & 255
        elif address == ADDR_OFFSET:
            channel.offset = data & PHASE_MASK
        elif address == ADDR_COEF_COMMIT:
            channel.coef = list(shadow[node - 1])
        elif ADDR_COEF_SHADOW <= address < ADDR_COEF_SHADOW + TAPS - 1:
            shadow[node - 1][address - ADDR_COEF_SHADOW] = signed(data, 16)
    return config


# Channel front end

class ChannelFront:
    """Input register, threshold events, hysteresis, crossings and edge word."""

    def __init__(self, rise=144, fall=112):
        self.high, self.low = effective_thresholds(rise, fall)
        self.state_high = False
        self.kept = 0
        self.kept_valid = False
        self.dropped = 0

    def block(self, samples, valid):
        if not valid:
            self.kept_valid = False
            return 0

        high = self.high
        low = self.low
        state_high = self.state_high
        previous = self.kept
        tested = self.kept_valid
        word = 0
        slot = 0
        extra = 0
        for index in range(SAMPLES):
            sample = samples[index]
            if sample >= high:
                if not state_high:
                    if tested:
                        if slot < SLOTS:
                            fraction = min(255, ((high - previous) << 8) // (sample - previous))
                            word |= (0xC000 | index << 10 | fraction << 2) << (16 * slot)
                            slot += 1
                        else:
                            extra += 1
                    state_high = True
            elif sample <= low:
                if state_high:
                    if tested:
                        if slot < SLOTS:
                            fraction = min(255, ((previous - low) << 8) // (previous - sample))
                            word |= (0x8000 | index << 10 | fraction << 2) << (16 * slot)
                            slot += 1
                        else:
                            extra += 1
                    state_high = False
            previous = sample
            tested = True

        self.state_high = state_high
        self.kept = previous
        self.kept_valid = True
        self.dropped = min(COUNT_MAX, self.dropped + extra)
        return word | 1 << 64


def word_slots(word):
    """(valid, rising, position) of the four slots of an edge word."""
    slots = []
    for slot in range(SLOTS):
        field_bits = (word >> (16 * slot)) & 0xFFFF
        slots.append((field_bits >> 15, (field_bits >> 14) & 1, (field_bits >> 2) & 0xFFF))
    return slots


# Top loop

def phase_error(word, phase, freq):
    """Mean phase error of the valid rising slots, or None."""
    total = 0
    count = 0
    for slot in range(SLOTS):
        field_bits = (word >> (16 * slot)) & 0xFFFF
        if field_bits & 0xC000 == 0xC000:
            position = (field_bits >> 2) & 0xFFF
            total += signed(phase + ((position * freq + 128) >> 8), 24)
            count += 1
    if count == 0:
        return None
    return (total * RECIPROCAL[count] + (1 << 15)) >> 16


class Loop:
    """Loop filter and NCO registers."""

    def __init__(self, kp, ki, load_phase, load_freq):
        self.kp = max(kp, 2)
        self.ki = ki
        self.load_phase = load_phase
        self.load_freq = load_freq
        self.load()

    def load(self):
        self.freq = min(self.load_freq, FREQ_MAX)
        self.fref = self.freq
        self.prop = 0
        self.phase = self.load_phase
        self.dev = 0

    def edge(self, mean):
        advance = 16 * self.freq + self.prop
        self.phase = (self.phase + advance) & PHASE_MASK
        self.dev = saturate(16 * (self.freq - self.fref) + self.prop, DEV_MIN, DEV_MAX)
        if mean is None:
            self.prop = 0
        else:
            self.prop = -(mean >> self.kp)
            self.freq = saturate(self.freq - (mean >> self.ki), 0, FREQ_MAX)


# Channel back end

class ChannelBack:
    """FIR correction, channel phase, TIE record and histograms."""

    def __init__(self, offset=0, coef=None):
        self.offset = offset
        self.coef = list(coef) if coef else [0] * (TAPS - 1)
        self.hist = [[0] * 128 for _ in range(SLOTS)]

    def correction(self, devs):
        """C(t) from d(t), d(t-1), ... d(t-TAPS+2)."""
        total = 0
        for gain, dev in zip(self.coef, devs):
            total += gain * dev
        return ((total + (1 << 14)) >> 15) & PHASE_MASK

    def psi(self, phase, devs):
        return (phase - self.correction(devs) + self.offset) & PHASE_MASK

    def record(self, psi, freq, word, valid):
        rec = 0
        if not valid:
            return rec
        for slot in range(SLOTS):
            field_bits = (word >> (16 * slot)) & 0xFFFF
            if not field_bits >> 15:
                continue
            position = (field_bits >> 2) & 0xFFF
            edge = (psi + ((position * freq + 128) >> 8)) & PHASE_MASK
            rec |= (0x8000 | (field_bits & 0x4000) | edge >> 10) << (16 * slot)
            bank = self.hist[slot]
            bin_index = ((edge >> 17) + 64) & 127
            bank[bin_index] = min(COUNT_MAX, bank[bin_index] + 1)
        return rec


def record_tie(rec, slot):
    """(valid, rising, TIE in 2^-14 UI) of one record slot."""
    field_bits = (rec >> (16 * slot)) & 0xFFFF
    return field_bits >> 15, (field_bits >> 14) & 1, signed(field_bits, 14)


# Top

class Groyne:
    """groyne_cdr stepped one clk_core edge at a time, from the first edge after configuration."""

    def __init__(self, config=None, lanes=LANES):
        self.config = config or Config()
        self.lanes = lanes
        self.fronts = []
        self.backs = []
        for channel in self.config.channels[:lanes]:
            self.fronts.append(ChannelFront(channel.rise, channel.fall))
            self.backs.append(ChannelBack(channel.offset, channel.coef))
        config = self.config
        self.loop = Loop(config.kp, config.ki, config.load_phase, config.load_freq)
        self.delay = max(config.delay, 4)
        self.cycle = 0
        self.load_request = True
        self.flushed = -1
        self.words = [[0] * HISTORY for _ in range(lanes)]
        self.phase = [0] * HISTORY
        self.freq = [0] * HISTORY
        self.dev = [0] * HISTORY
        self.psi = [0] * lanes

    def request_load(self):
        self.load_request = True

    def commit(self, lane, coef):
        self.backs[lane].coef = [signed(value, 16) for value in coef]

    def step(self, samples, valid):
        """Apply edge E(n) with block n; return (records, tie_valid) as loaded at E(n)."""
        words = []
        for lane in range(self.lanes):
            words.append(self.fronts[lane].block(samples[lane], (valid >> lane) & 1))
        return self.step_words(words)

    def step_words(self, words):
        cycle = self.cycle
        now = cycle % HISTORY
        for lane in range(self.lanes):
            self.words[lane][now] = words[lane]

        # Loop filter and NCO
        loop = self.loop
        if self.load_request:
            self.load_request = False
            loop.load()
            self.flushed = cycle - PHASE_LEAD - 1
        else:
            block = cycle - (LOOP_DELAY - 1)
            mean = None
            if block > self.flushed:
                lead = (block + PHASE_LEAD) % HISTORY
                word = self.words[self.config.lane][block % HISTORY]
                mean = phase_error(word, self.phase[lead], self.freq[lead])
            loop.edge(mean)
        self.phase[now] = loop.phase
        self.freq[now] = loop.freq
        self.dev[now] = loop.dev

        # Records of block n - 24
        block = cycle - TIE_DELAY
        lead = block + PHASE_LEAD
        source = block + PSI_DELAY - WORD_DELAY - self.delay
        fresh = source >= 0
        phase = self.phase[lead % HISTORY]
        freq = self.freq[lead % HISTORY]
        devs = [self.dev[(lead - tap) % HISTORY] for tap in range(TAPS - 1)]
        records = []
        for lane in range(self.lanes):
            back = self.backs[lane]
            psi = back.psi(phase, devs)
            self.psi[lane] = psi
            word = self.words[lane][source % HISTORY] if fresh else 0
            records.append(back.record(psi, freq, word, fresh))

        self.cycle = cycle + 1
        return records, int(fresh)


def pack_records(records):
    data = 0
    for lane, rec in enumerate(records):
        data |= rec << (64 * lane)
    return data


def pack_samples(samples, valid):
    """{smp_valid, smp_data} as one integer."""
    data = 0
    for lane in range(LANES):
        for index in range(SAMPLES):
            data |= (int(samples[lane][index]) & 255) << (128 * lane + 8 * index)
    return valid << 1024 | data


# BIST

MARCH_ELEMENTS = (
    (1, ("w0",)),
    (1, ("r0", "w1")),
    (1, ("r1", "w0")),
    (0, ("r0", "w1")),
    (0, ("r1", "w0")),
    (1, ("r0",)),
)
BACKGROUNDS = (0x0000, 0x5555, 0x3333, 0x0F0F)
MISR_TAPS = (1 << 22) | (1 << 2) | (1 << 1) | 1
MISR_SEED = 0xFFFFFFFF


def march_commands(depth=256):
    """bist_cmd words of one run: 13 active, 12 write, 11 read, 10:3 address, 2:1 background, 0 complement."""
    commands = []
    for background in range(len(BACKGROUNDS)):
        for upward, operations in MARCH_ELEMENTS:
            addresses = range(depth) if upward else range(depth - 1, -1, -1)
            for address in addresses:
                for operation in operations:
                    write = operation[0] == "w"
                    complement = operation[1] == "1"
                    commands.append(1 << 13 | write << 12 | (not write) << 11
                                    | address << 3 | background << 1 | complement)
    return commands


def background_word(background, complement, width):
    pattern = BACKGROUNDS[background]
    word = 0
    for position in range(0, width, 16):
        word |= pattern << position
    word &= (1 << width) - 1
    return word ^ ((1 << width) - 1) if complement else word


def misr_step(state, data):
    """One MISR shift: x^32 + x^22 + x^2 + x + 1, input XORed into the low bits."""
    feedback = state >> 31
    state = (state << 1) & 0xFFFFFFFF
    if feedback:
        state ^= MISR_TAPS
    return state ^ data


def golden_signature(cycles):
    state = MISR_SEED
    for _ in range(cycles):
        state = misr_step(state, 0)
    return state

# bearing-prach reference model

from dataclasses import dataclass, field

import numpy as np

PREAMBLE_CHIPS = 4096
SEGMENT_CHIPS = 256
HALF_CHIPS = 128
DELAYS = 128
SIGNATURES = 16
BINS = 3

ENERGY_SHIFT = 10
ENERGY_MAX = 2047
CELL_MAX = 65535
NOISE_MAX = 32767
CELLS = DELAYS * SIGNATURES * BINS

SWEEP_ORDER = list(range(0, DELAYS, 2)) + list(range(1, DELAYS, 2))

# busy window of a search, in beats after its strobe
SWEEP_START_SAMPLE = 639
SEGMENT_SAMPLES = 512

# The tail covers the sweep (228 beats at 8 chips a cycle, 456 at 4) and the
# drain of the back end and the reports (under 12 beats).
DRAIN_BEATS = 12
BEAT_CYCLES = 18


def busy_tail_beats(chips_per_cycle):
    sweep_cycles = DELAYS * SEGMENT_CHIPS // chips_per_cycle
    return -(-sweep_cycles // BEAT_CYCLES) + DRAIN_BEATS


def segment_count(field_value):
    return max(field_value, 1) + 1


def busy_end_beat(start_beat, segments, chips_per_cycle):
    return start_beat + SEGMENT_SAMPLES * (segments - 1) + SWEEP_START_SAMPLE + busy_tail_beats(chips_per_cycle)


# configuration frame

# Frame bits 49:34 sit at bit 26 of the frame's bits 63:8. Frame bits 63:50
# follow them and are ignored.
EXCLUSIONS_SHIFT = 26


@dataclass
class Config:
    threshold: int = 0x40
    segments_field: int = 0
    code: int = 0
    enable: bool = False
    exclusions: int = 0

    def frame(self):
        """Frame bits 49:8."""
        return (self.threshold & 0xFF) | (self.segments_field & 0xF) << 8 \
            | (self.code & 0x1FFF) << 12 | int(self.enable) << 25 \
            | (self.exclusions & 0xFFFF) << EXCLUSIONS_SHIFT

    @classmethod
    def from_frame(cls, bits):
        """Decode frame bits 63:8."""
        return cls(threshold=bits & 0xFF,
                   segments_field=(bits >> 8) & 0xF,
                   code=(bits >> 12) & 0x1FFF,
                   enable=bool((bits >> 25) & 1),
                   exclusions=(bits >> EXCLUSIONS_SHIFT) & 0xFFFF)


def excluded(exclusions, signature):
    return bool((exclusions >> signature) & 1)


# scrambling code

X_TAPS = (1 << 0) | (1 << 3)
Y_TAPS = (1 << 0) | (1 << 1) | (1 << 2) | (1 << 3)


def code_bits(number, length=PREAMBLE_CHIPS):
    """Return z(0) .. z(length - 1) of the long code with this number."""
    # bit i of a register holds x(t + i) at chip t
    x = (number & 0xFFFFFF) | 1 << 24
    y = (1 << 25) - 1
    bits = np.empty(length, dtype=np.int64)
    for chip in range(length):
        bits[chip] = (x ^ y) & 1
        x = (x >> 1) | (bin(x & X_TAPS).count("1") & 1) << 24
        y = (y >> 1) | (bin(y & Y_TAPS).count("1") & 1) << 24
    return bits


# samples

def unpack_samples(tdata):
    """Split 16-bit beats into I and Q arrays of shape (2, beats)."""
    tdata = np.asarray(tdata, dtype=np.int64)
    fields = [(tdata >> shift) & 0xF for shift in (0, 4, 8, 12)]
    fields = [np.where(f >= 8, f - 16, f) for f in fields]
    i = np.stack([fields[0], fields[2]])
    q = np.stack([fields[1], fields[3]])
    return i, q


def pack_sample(i0, q0, i1, q1):
    return (i0 & 0xF) | (q0 & 0xF) << 4 | (i1 & 0xF) << 8 | (q1 & 0xF) << 12


# correlator

def descramble(i, q, code, delay, chips):
    """Return the descrambled chips y(k), k = 0 .. chips - 1, for one delay."""
    k = np.arange(chips)
    index = 2 * k + delay
    u = i[..., index] + q[..., index]
    v = q[..., index] - i[..., index]

    # remove the quarter turn of chip k
    turn = k % 4
    y_i = np.select([turn == 0, turn == 1, turn == 2, turn == 3], [u, v, -u, -v])
    y_q = np.select([turn == 0, turn == 1, turn == 2, turn == 3], [v, -u, -v, u])

    # apply the code
    sign = 1 - 2 * code[:chips]
    return y_i * sign, y_q * sign


def position_sums(y, segments):
    """Sum y(k) by position k mod 16 over each half: shape (..., segments, 2, 16)."""
    shape = y.shape[:-1] + (segments, 2, HALF_CHIPS // SIGNATURES, SIGNATURES)
    return y.reshape(shape).sum(axis=-2)


def hadamard(x):
    """16-point Hadamard transform in natural order along the last axis."""
    x = np.array(x, dtype=np.int64)
    span = 1
    while span < SIGNATURES:
        blocks = x.reshape(x.shape[:-1] + (SIGNATURES // (2 * span), 2, span))
        upper = blocks[..., 0, :] + blocks[..., 1, :]
        lower = blocks[..., 0, :] - blocks[..., 1, :]
        x = np.stack([upper, lower], axis=-2).reshape(x.shape)
        span *= 2
    return x


def bins(a_i, a_q, b_i, b_q):
    """Combine the halves at 0 Hz, +7.5 kHz and -7.5 kHz: I and Q with a last axis of 3."""
    out_i = np.stack([a_i + b_i, a_i + b_q, a_i - b_q], axis=-1)
    out_q = np.stack([a_q + b_q, a_q - b_i, a_q + b_i], axis=-1)
    return out_i, out_q


def energy(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return np.minimum(ENERGY_MAX, (i * i + q * q) >> ENERGY_SHIFT)


def check_width(values, bits, stage):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if values.min() < low or values.max() > high:
        raise ValueError(f"{stage} leaves its {bits}-bit range")


def saturating_add(total, value):
    return np.minimum(CELL_MAX, total + value)


def segment_energies(i, q, code, segments):
    """Energy of every cell for one antenna's slot samples: shape (segments, delays, 16, 3)."""
    chips = SEGMENT_CHIPS * segments
    y_i = np.empty((DELAYS, chips), dtype=np.int64)
    y_q = np.empty((DELAYS, chips), dtype=np.int64)
    for delay in range(DELAYS):
        y_i[delay], y_q[delay] = descramble(i, q, code, delay, chips)

    # hold each stage to its stated width
    positions_i = position_sums(y_i, segments)
    positions_q = position_sums(y_q, segments)
    sums_i = hadamard(positions_i)
    sums_q = hadamard(positions_q)
    bin_i, bin_q = bins(sums_i[:, :, 0], sums_q[:, :, 0], sums_i[:, :, 1], sums_q[:, :, 1])
    for values, bits, stage in ((y_i, 6, "descrambling"), (y_q, 6, "descrambling"),
                                (positions_i, 9, "position sum"), (positions_q, 9, "position sum"),
                                (sums_i, 13, "Hadamard"), (sums_q, 13, "Hadamard"),
                                (bin_i, 14, "bin"), (bin_q, 14, "bin")):
        check_width(values, bits, stage)
    return energy(bin_i, bin_q).transpose(1, 0, 2, 3)


def search_cells(i, q, code, segments):
    """Final energy-store values of one search: shape (delays, 16, 3).

    i and q hold both antennas' slot samples from sample 0, shape (2, samples).
    """
    needed = SEGMENT_SAMPLES * (segments - 1) + SWEEP_START_SAMPLE + 1
    if i.shape[-1] < needed:
        raise ValueError(f"search needs {needed} samples, stream gives {i.shape[-1]}")

    per_antenna = [segment_energies(i[a], q[a], code, segments) for a in (0, 1)]
    cells = np.zeros((DELAYS, SIGNATURES, BINS), dtype=np.int64)
    for segment in range(segments):
        for antenna in (0, 1):
            cells = saturating_add(cells, per_antenna[antenna][segment])
    return cells


# detector

@dataclass
class Report:
    slot: int
    signature: int
    bin: int
    delay: int
    peak: int
    noise: int

    def data(self):
        return (self.slot & 0xF) << 44 | self.signature << 40 | self.bin << 38 \
            | self.delay << 31 | self.peak << 15 | self.noise

    @classmethod
    def from_data(cls, data):
        return cls(slot=(data >> 44) & 0xF, signature=(data >> 40) & 0xF,
                   bin=(data >> 38) & 0x3, delay=(data >> 31) & 0x7F,
                   peak=(data >> 15) & 0xFFFF, noise=data & 0x7FFF)


def detect(cells, threshold_setting, slot=0, exclusions=0):
    """Peaks, noise and reports of a search's final cells (delays, 16, 3)."""
    peak = [0] * SIGNATURES
    peak_delay = [0] * SIGNATURES
    peak_bin = [0] * SIGNATURES
    total = 0

    # sweep the cells in arrival order
    for delay in SWEEP_ORDER:
        for bin_index in range(BINS):
            for signature in range(SIGNATURES):
                value = int(cells[delay, signature, bin_index])
                total += value
                if value > peak[signature]:
                    peak[signature] = value
                    peak_delay[signature] = delay
                    peak_bin[signature] = bin_index

    # compare with the threshold and skip the excluded signatures
    noise = min(NOISE_MAX, total // CELLS)
    threshold = threshold_setting * noise // 16
    reports = []
    for signature in range(SIGNATURES):
        if peak[signature] > threshold and not excluded(exclusions, signature):
            reports.append(Report(slot, signature, peak_bin[signature],
                                  peak_delay[signature], peak[signature], noise))
    return noise, threshold, reports


# stream

@dataclass
class Search:
    index: int
    start_beat: int
    slot: int
    config: Config
    segments: int
    busy_end: int
    total: int = 0
    noise: int = 0
    threshold: int = 0
    reports: list = field(default_factory=list)
    cells: np.ndarray = None


@dataclass
class StreamResult:
    searches: list
    ignored_strobes: int
    ignored_strobe_beats: list


def config_at(beat, config, updates):
    """Configuration in force at a strobe on this beat.

    An update at beat b takes effect for strobes after beat b, so one that
    meets a strobe is left to the next search.
    """
    for update_beat, update_config in sorted(updates, key=lambda update: update[0]):
        if update_beat < beat:
            config = update_config
    return config


def run_stream(tdata, tuser, config, chips_per_cycle, updates=()):
    """Run the searches that the strobes of a beat stream start.

    config is in force from the first beat, and updates lists the later
    configuration updates as (beat, config) pairs.
    """
    tdata = np.asarray(tdata, dtype=np.int64)
    tuser = np.asarray(tuser, dtype=np.int64)
    i, q = unpack_samples(tdata)

    # find the starting strobes
    searches = []
    ignored = []
    busy_until = -1
    for beat in np.flatnonzero(tuser & 1):
        beat = int(beat)
        if beat <= busy_until:
            ignored.append(beat)
            continue
        config_in_force = config_at(beat, config, updates)
        if not config_in_force.enable:
            continue
        segments = segment_count(config_in_force.segments_field)
        search = Search(index=len(searches), start_beat=beat, slot=int(tuser[beat] >> 1) & 0xF,
                        config=config_in_force, segments=segments,
                        busy_end=busy_end_beat(beat, segments, chips_per_cycle))
        searches.append(search)
        busy_until = search.busy_end

    # correlate and detect
    code_cache = {}
    for search in searches:
        if search.config.code not in code_cache:
            code_cache[search.config.code] = code_bits(search.config.code)
        code = code_cache[search.config.code]
        start = search.start_beat
        search.cells = search_cells(i[:, start:], q[:, start:], code, search.segments)
        search.total = int(search.cells.sum())
        search.noise, search.threshold, search.reports = detect(
            search.cells, search.config.threshold, search.slot, search.config.exclusions)

    return StreamResult(searches, len(ignored), ignored)

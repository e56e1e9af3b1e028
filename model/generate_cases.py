#!/usr/bin/env python3
# PRACH test case generator

import argparse
import math
import os
import sys
from dataclasses import dataclass, field
from pathlib import Path

# pin the numerical library to one thread
os.environ["OPENBLAS_NUM_THREADS"] = "1"
os.environ["OMP_NUM_THREADS"] = "1"

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bearing_prach_model as model  # noqa: E402

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_SUFFIXES = (".stim", ".exp", ".cfg")

SAMPLE_RATE = 7.68e6
FREQUENCY_STEP = 7500.0
NOISE_RMS = 2.0

# The front end holds its output at 2 LSB rms on each component, so a preamble
# at that level with little noise is the strongest input that it passes.
SET_LEVEL_NOISE_RMS = 0.6
SET_LEVEL_AMPLITUDE = math.sqrt(2 * NOISE_RMS ** 2 - 2 * SET_LEVEL_NOISE_RMS ** 2)

# The top's default width; --chips-per-cycle 4 writes release 1.x's width into another folder.
CHIPS_PER_CYCLE = 8


def sweep_beats(chips_per_cycle):
    """A sweep takes 128 delays of 256 / C cycles, in beats of 18 cycles."""
    return math.ceil(128 * 256 / chips_per_cycle / 18)


SWEEP_BEATS = sweep_beats(CHIPS_PER_CYCLE)
TAIL_BEATS = 400
STROBE_MARGIN = 60
NO_PREAMBLE = 0xFFFF

# In a case with exclusions the testbench writes the frame of search n + 1
# this many beats after search n's strobe, while search n runs.
UPDATE_AFTER_STROBE = 300
LOW_FRAME_MASK = (1 << model.EXCLUSIONS_SHIFT) - 1


@dataclass
class Preamble:
    signature: int
    delay: int
    offset: int
    amplitude: float
    expected_delay: int = None


@dataclass
class SearchPlan:
    strobe: int
    slot: int
    preambles: list = field(default_factory=list)
    frame_high: int = None


@dataclass
class Case:
    name: str
    seed: int
    config: model.Config
    searches: list
    extra_strobes: list = field(default_factory=list)
    noise_rms: float = NOISE_RMS
    directory: str = ""


# preamble waveform

def signature_values(signature):
    return np.array([1 - 2 * (bin(signature & p).count("1") & 1) for p in range(16)])


def preamble_chips(code, signature, chips):
    """C(k) = S(k) P(k mod 16) exp(j (pi/4 + pi/2 k)) for k = 0 .. chips - 1."""
    k = np.arange(chips)
    scrambling = 1 - 2 * code[:chips]
    rotation = np.exp(1j * (np.pi / 4 + np.pi / 2 * (k % 4)))
    return scrambling * signature_values(signature)[k % 16] * rotation


def preamble_samples(code, signature, chips, delay, offset, amplitude, phase):
    """Return the first slot sample and the samples of a planted preamble.

    The chip pulse is a triangle two samples wide at its base, so the on-time
    sample of chip k is C(k) and the half-chip-late sample is the mean of C(k)
    and C(k + 1).
    """
    values = preamble_chips(code, signature, chips)
    samples = np.zeros(2 * chips + 1, dtype=complex)
    samples[1::2] = values
    samples[0::2] = 0.5 * (np.concatenate([[0], values]) + np.concatenate([values, [0]]))

    # turn by the frequency offset from the first on-time sample
    first = delay - 1
    elapsed = np.arange(2 * chips + 1) - 1
    turn = np.exp(2j * np.pi * offset * FREQUENCY_STEP * elapsed / SAMPLE_RATE)
    return first, amplitude * np.exp(1j * phase) * samples * turn


def preamble_end_beat(strobe, segments, delay):
    return strobe + 2 * model.SEGMENT_CHIPS * segments - 1 + delay


def quantize(values):
    return np.clip(np.floor(values + 0.5), -8, 7).astype(np.int64)


# stream

def stream_length(case):
    segments = model.segment_count(case.config.segments_field)
    last = case.searches[-1].strobe
    return last + model.SEGMENT_SAMPLES * (segments - 1) + model.SWEEP_START_SAMPLE \
        + SWEEP_BEATS + TAIL_BEATS + 1


def build_stream(case):
    beats = stream_length(case)
    segments = model.segment_count(case.config.segments_field)
    code = model.code_bits(case.config.code)
    rng = np.random.RandomState(case.seed)
    signal = np.zeros((2, beats), dtype=complex)

    # plant the preambles
    for plan in case.searches:
        for preamble in plan.preambles:
            phases = rng.uniform(0, 2 * np.pi, 2)
            for antenna in (0, 1):
                first, samples = preamble_samples(
                    code, preamble.signature, model.SEGMENT_CHIPS * segments,
                    preamble.delay, preamble.offset, preamble.amplitude, phases[antenna])
                start = plan.strobe + first
                if start < 0:
                    raise ValueError(f"{case.name}: preamble starts before beat 0")
                signal[antenna, start:start + len(samples)] += samples

    # add the noise and quantize
    noise = rng.standard_normal((2, 2, beats)) * case.noise_rms
    signal += noise[:, 0] + 1j * noise[:, 1]
    i = quantize(signal.real)
    q = quantize(signal.imag)
    tdata = model.pack_sample(i[0], q[0], i[1], q[1])

    # mark the strobes
    tuser = np.zeros(beats, dtype=np.int64)
    for strobe, slot in [(p.strobe, p.slot) for p in case.searches] + case.extra_strobes:
        tuser[strobe] = (slot & 0xF) << 1 | 1
    return tdata, tuser


def has_exclusions(case):
    return any(plan.frame_high is not None for plan in case.searches)


def search_configs(case):
    """Return the configuration before the stream and the updates made during it.

    A case with exclusions gives frame bits 63:34 for each search. The frame
    of search 0 is written before the stream and that of search n + 1 during
    search n.
    """
    if not has_exclusions(case):
        return case.config, []
    configs = [model.Config.from_frame((case.config.frame() & LOW_FRAME_MASK)
                                       | (plan.frame_high or 0) << model.EXCLUSIONS_SHIFT)
               for plan in case.searches]
    updates = [(plan.strobe + UPDATE_AFTER_STROBE, config)
               for plan, config in zip(case.searches, configs[1:])]
    return configs[0], updates


def check_exclusions(case, result, updates):
    """Return the rule breaks of a case with exclusions."""
    problems = []
    if case.config.exclusions:
        problems.append("the case's own configuration must exclude nothing")
    for search, (update_beat, _) in zip(result.searches, updates):
        sweep_start = search.start_beat + model.SWEEP_START_SAMPLE
        if not search.start_beat < update_beat < sweep_start:
            problems.append(f"the update at beat {update_beat} is not inside search {search.index} "
                            f"before its first sweep")

    # every excluded report must be one that the search finds without the exclusion
    for search in result.searches:
        _, _, found = model.detect(search.cells, search.config.threshold, search.slot)
        kept = [r for r in found if not model.excluded(search.config.exclusions, r.signature)]
        if kept != search.reports:
            problems.append(f"search {search.index}: the reports are not those found less the excluded")
    return problems


def check_plan(case, result):
    """Return the rule breaks between a case's plan and the model's result."""
    problems = []
    segments = model.segment_count(case.config.segments_field)
    if stream_length(case) > NO_PREAMBLE:
        problems.append(f"{stream_length(case)} beats do not fit a 16-bit beat index")
    starts = [s.start_beat for s in result.searches]
    if starts != [p.strobe for p in case.searches]:
        problems.append(f"searches start at {starts}, planned {[p.strobe for p in case.searches]}")
    if result.ignored_strobe_beats != sorted(s for s, _ in case.extra_strobes):
        problems.append(f"strobes ignored at {result.ignored_strobe_beats}")

    # keep strobes clear of every busy-window end
    strobes = [p.strobe for p in case.searches] + [s for s, _ in case.extra_strobes]
    for search in result.searches:
        for strobe in strobes:
            if abs(strobe - search.busy_end) <= STROBE_MARGIN:
                problems.append(f"strobe at {strobe} is near the busy end {search.busy_end}")

    # find every planted preamble where it was planted, excluded or not
    for index, plan in enumerate(case.searches):
        found = {}
        if index < len(result.searches):
            search = result.searches[index]
            _, _, reports = model.detect(search.cells, search.config.threshold, search.slot)
            found = {r.signature: r for r in reports}
        for preamble in plan.preambles:
            expected_delay = preamble.delay if preamble.expected_delay is None \
                else preamble.expected_delay
            expected_bin = {0: 0, 1: 1, -1: 2}[preamble.offset]
            report = found.get(preamble.signature)
            if report is None or (report.delay, report.bin) != (expected_delay, expected_bin):
                problems.append(f"search {index} signature {preamble.signature}: expected delay "
                                f"{expected_delay} bin {expected_bin}, got {report}")
            if preamble_end_beat(plan.strobe, segments, preamble.delay) >= stream_length(case):
                problems.append(f"search {index} signature {preamble.signature} ends after the stream")
    return problems


# case files

def case_files(case):
    tdata, tuser = build_stream(case)
    first_config, updates = search_configs(case)
    result = model.run_stream(tdata, tuser, first_config, CHIPS_PER_CYCLE, updates)
    problems = check_plan(case, result)
    if has_exclusions(case):
        problems += check_exclusions(case, result, updates)
    segments = model.segment_count(case.config.segments_field)

    stim = "".join(f"{(int(u) << 16) | int(d):06x}\n" for d, u in zip(tdata, tuser))

    expected = []
    for search, plan in zip(result.searches, case.searches):
        planted = {p.signature: p for p in plan.preambles}
        for report in search.reports:
            preamble = planted.get(report.signature)
            end = NO_PREAMBLE if preamble is None \
                else preamble_end_beat(search.start_beat, segments, preamble.delay)
            expected.append(f"{search.index:04x}{end:04x}{report.data():012x}\n")

    config_lines = [case.config.frame(), len(tdata), len(expected), len(result.searches),
                    result.ignored_strobes, CHIPS_PER_CYCLE]
    if has_exclusions(case):
        config_lines += [plan.frame_high or 0 for plan in case.searches]
    cfg = "".join(f"{value:08x}\n" for value in config_lines)

    stem = f"{case.directory}/{case.name}" if case.directory else case.name
    files = {stem + ".stim": stim, stem + ".exp": "".join(expected), stem + ".cfg": cfg}
    return files, result, problems


def mean_cell_energy(search):
    """Mean energy of a cell in one segment and antenna."""
    return search.total / model.CELLS / (2 * search.segments)


def summary(case, result):
    reports = sum(len(s.reports) for s in result.searches)
    noise = sorted({s.noise for s in result.searches})
    noise_text = str(noise[0]) if len(noise) == 1 else f"{noise[0]}..{noise[-1]}"
    energy = np.mean([mean_cell_energy(s) for s in result.searches])
    return (f"{case.name:19s} searches {len(result.searches):2d}  reports {reports:3d}  "
            f"strobes ignored {result.ignored_strobes}  noise {noise_text} "
            f"({energy:.1f} LSB a segment and antenna)")


# cases

def config(threshold, segments_field, code):
    return model.Config(threshold=threshold, segments_field=segments_field, code=code, enable=True)


def spaced_strobes(first, count, gap):
    return [first + gap * n for n in range(count)]


def earliest_next_strobe(strobe, segments_field):
    busy_end = model.busy_end_beat(strobe, model.segment_count(segments_field), CHIPS_PER_CYCLE)
    return busy_end + STROBE_MARGIN + 1


def beat_position_searches():
    # Each strobe's distance from the previous anchor takes every residue
    # modulo 16 once. The first search counts from beat 0, where the write
    # position starts after reset.
    residues = [5, 0, 11, 2, 15, 8, 1, 13, 6, 3, 10, 14, 7, 12, 4, 9]
    signatures = [9, 2, 14, 5, 0, 11, 7, 3, 12, 1, 15, 6, 10, 4, 13, 8]
    offsets = [0, 1, -1]
    searches = []
    strobe = 16 + residues[0]
    for index, residue in enumerate(residues):
        if index:
            earliest = earliest_next_strobe(strobe, 1)
            strobe = earliest + (strobe + residue - earliest) % 16
        delay = (7 + 37 * index) % model.DELAYS
        searches.append(SearchPlan(strobe, index, [
            Preamble(signatures[index], delay, offsets[index % 3], 0.9)]))
    return searches


def exclusion_searches():
    # Search 0 excludes nothing. Search n from 1 to 16 excludes signature
    # n - 1 alone, whose preamble it holds with two others, and the odd ones
    # also set frame bits 63:50. Search 17 excludes all 16 and search 18
    # none, both with bits 63:50 set.
    unused_bits = 0x3FFF << 16
    offsets = [0, 1, -1]
    searches = []
    strobe = 20
    for index in range(19):
        if index:
            strobe = earliest_next_strobe(strobe, 1)
        if index == 0:
            signatures, frame_high = [0, 6, 12], 0
        elif index <= 16:
            excluded = index - 1
            signatures = [excluded, (excluded + 5) % 16, (excluded + 11) % 16]
            frame_high = 1 << excluded | (unused_bits if index % 2 else 0)
        elif index == 17:
            signatures, frame_high = [3, 8, 13], 0xFFFF | unused_bits
        else:
            signatures, frame_high = [2, 7, 15], unused_bits
        preambles = [Preamble(signature, (11 + 29 * index + 41 * n) % model.DELAYS,
                              offsets[(index + n) % 3], 1.0)
                     for n, signature in enumerate(signatures)]
        searches.append(SearchPlan(strobe, index % 16, preambles, frame_high))
    return searches


# Preambles at 1.5 LSB rms on each component, in noise of 0.5 LSB rms
PAUSE_AMPLITUDE = 1.5 * math.sqrt(2)
PAUSE_NOISE_RMS = 0.5


def pause_searches(count, segments_field):
    # Every signature s at delay 112 + s, so that delays 112 to 127 read the
    # last buffer word of each segment. The testbench pauses the stream in
    # each search (tests/cases/README.rst).
    searches = []
    strobe = 20
    for index in range(count):
        if index:
            strobe = earliest_next_strobe(strobe, segments_field)
        searches.append(SearchPlan(strobe, 3, [Preamble(s, 112 + s, 0, PAUSE_AMPLITUDE)
                                               for s in range(model.SIGNATURES)]))
    return searches


def all_cases():
    two_segments_next = earliest_next_strobe(20, 1)
    return [
        Case("workload", 101, config(0x40, 3, 4321), [
            SearchPlan(40, 3, [Preamble(3, 17, 0, 2.0),
                               Preamble(9, 64, 1, 1.0),
                               Preamble(14, 100, -1, 0.8)])]),
        Case("latency", 102, config(0x40, 15, 777), [
            SearchPlan(20, 7, [Preamble(0, 0, 0, 0.6),
                               Preamble(5, 126, 0, 0.6),
                               Preamble(11, 63, 1, 0.7),
                               Preamble(6, 90, -1, 0.7)])]),
        Case("beat_positions", 103, config(0x40, 1, 8191), beat_position_searches()),
        Case("segments_zero", 104, config(0x40, 0, 1), [
            SearchPlan(30, 2, [Preamble(12, 77, 1, 1.0)])]),
        # The same search with its strobe after the first segment's start sample (639), for the segments run on
        # tests/cases/late_strobe: nothing may start before the strobe.
        Case("segments_zero", 111, config(0x40, 0, 1), [
            SearchPlan(700, 2, [Preamble(12, 77, 1, 1.0)])], directory="late_strobe"),
        Case("saturation", 105, config(0x40, 1, 2989), [
            SearchPlan(25, 9, [Preamble(7, 41, 0, 10.0, expected_delay=40)])]),
        Case("noise", 106, config(0x20, 1, 5000), [SearchPlan(20, 0)]),
        Case("queue_full", 107, config(0x00, 1, 123), [
            SearchPlan(20, 4, [Preamble(1, 10, 0, 1.0)]),
            SearchPlan(two_segments_next, 5, [Preamble(2, 33, 0, 1.0)])]),
        Case("strobe_rules", 108, config(0x40, 1, 6543), [
            SearchPlan(20, 1, [Preamble(4, 50, 0, 1.0)]),
            SearchPlan(two_segments_next, 5, [Preamble(13, 99, -1, 1.0)])],
            extra_strobes=[(21, 2), (720, 3), (1300, 4)]),
        Case("set_level", 110, config(0x40, 3, 8191), [
            SearchPlan(20, 11, [Preamble(5, 20, 1, SET_LEVEL_AMPLITUDE)]),
            SearchPlan(earliest_next_strobe(20, 3), 12, [Preamble(10, 21, -1, SET_LEVEL_AMPLITUDE)])],
            noise_rms=SET_LEVEL_NOISE_RMS),
        Case("reset_recovery", 109, config(0x40, 1, 4096), [
            SearchPlan(strobe, 10 + n, [preamble]) for n, (strobe, preamble) in enumerate(zip(
                spaced_strobes(20, 3, 2100),
                [Preamble(8, 5, 0, 1.0), Preamble(10, 71, 1, 1.0), Preamble(15, 120, -1, 1.0)]))]),
        Case("exclusions", 112, config(0x40, 1, 2468), exclusion_searches()),
        Case("late_pause", 113, config(0x00, 1, 3535), pause_searches(2, 1), noise_rms=PAUSE_NOISE_RMS),
        Case("late_pause_segments", 114, config(0x00, 2, 1357), pause_searches(4, 2), noise_rms=PAUSE_NOISE_RMS),
    ]


def set_width(chips_per_cycle):
    global CHIPS_PER_CYCLE, SWEEP_BEATS
    CHIPS_PER_CYCLE = chips_per_cycle
    SWEEP_BEATS = sweep_beats(chips_per_cycle)


def main():
    parser = argparse.ArgumentParser(description="Write the PRACH test cases from the reference model.")
    parser.add_argument("--check", action="store_true",
                        help="compare the case files with what the model generates, exit 1 on a difference")
    parser.add_argument("--directory", type=Path, default=CASE_DIRECTORY,
                        help="case directory (default tests/cases)")
    parser.add_argument("--chips-per-cycle", type=int, choices=(4, 8), default=CHIPS_PER_CYCLE,
                        help=f"the top's CHIPS_PER_CYCLE (default {CHIPS_PER_CYCLE}); the committed cases are at the default")
    args = parser.parse_args()
    if args.chips_per_cycle != CHIPS_PER_CYCLE and args.directory.resolve() == CASE_DIRECTORY.resolve():
        print(f"cases at {args.chips_per_cycle} chips a cycle go into a folder of their own (--directory), "
              f"since tests/cases holds the default width's")
        return 2
    set_width(args.chips_per_cycle)

    failed = False
    generated = set()
    noise_search = None
    for case in all_cases():
        files, result, problems = case_files(case)
        print(summary(case, result), flush=True)
        for problem in problems:
            print(f"  FAIL {case.name}: {problem}")
            failed = True
        if case.name == "noise":
            noise_search = result.searches[0]

        # write or compare
        for name, text in files.items():
            generated.add(name)
            path = args.directory / name
            if args.check:
                if not path.is_file():
                    print(f"  FAIL {name}: missing")
                    failed = True
                elif path.read_text() != text:
                    print(f"  FAIL {name}: differs from the generated file")
                    failed = True
            else:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)

    # catch case files that no case generates
    if args.check:
        for path in sorted(args.directory.rglob("*")):
            name = path.relative_to(args.directory).as_posix()
            if path.suffix in CASE_SUFFIXES and name not in generated:
                print(f"  FAIL {name}: not generated by any case")
                failed = True

    print(f"noise-only mean cell energy {mean_cell_energy(noise_search):.2f} LSB a segment and "
          f"antenna (noise field {noise_search.noise} over {noise_search.segments} segments "
          f"and 2 antennas)")
    total_bytes = sum((args.directory / name).stat().st_size
                      for name in generated if (args.directory / name).is_file())
    print(f"{len(generated)} case files, {total_bytes} bytes in {args.directory}")
    if failed:
        print("case generation FAILED")
        return 1
    print("case files " + ("match the model" if args.check else "written"))
    return 0


if __name__ == "__main__":
    sys.exit(main())

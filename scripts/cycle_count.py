#!/usr/bin/env python3
"""Cycle count of the input FIFO and its read bursts over whole frames, at both speed grades."""

import argparse
import bisect
import re
import sys
from pathlib import Path

# Clocks, in femtoseconds
WORD_PERIOD = 1_286_000
GRADES = {
    "855": {"name": "855.36 MHz", "core_period": 1_169_090},
    "1010": {"name": "1010.88 MHz", "core_period": 989_230},
}

# The testbench's slow word run: word period times 1.0001 and core period
# divided by it, both rounded to 10 fs as the testbench rounds them, with the
# testbench's word clock phase of 0.300005 ns
SLOW_PPM = 100
BENCH_PHASE = 300_005

# A pointer that changes within 5 ps of a synchronizer's sampling edge may be
# taken old or new. Every case runs once without that spread, and once each
# with such changes taken old, taken new, and taken either way by a fixed
# pseudo-random choice per change.
SPREAD_WINDOW = 5_000
VARIANTS = ("no spread", "spread old", "spread new", "spread mixed")

# Line format
PSBD_WORDS = 6
CODEWORD_WORDS = 62
SHORT_WORDS = 40
CODEWORDS = 1568

# Codeword schedule, in core cycles after a codeword's cycle 0. A status acts
# on delineation in cycle 102 + n/4 (plus the status delay), and the first
# corrected word is registered on fs_data at edge 102.
STATUS_CYCLE = 102
OUTPUT_EDGE = 102
CODEWORD_SPACING = 62
CLEARANCE = 3
FIFO_ENTRIES = 32
SETTLING_FRAMES = 1
STATUS_DELAYS = range(0, 9)


class ModelError(Exception):
    pass


def round_to_10fs(value):
    return int(value / 10 + 0.5) * 10


def rtl_parameters(rtl_file):
    """Burst start level and status delay of each grade, as the top module sets them."""
    try:
        text = Path(rtl_file).read_text()
    except OSError as error:
        raise ModelError(f"cannot read {rtl_file}: {error.strerror}")
    block = re.search(r"`ifdef\s+DSFEC_GRADE_1010\b(.*?)`else\b(.*?)`endif", text, re.S)
    if not block:
        raise ModelError(f"{rtl_file} has no `ifdef DSFEC_GRADE_1010 block")
    values = {}
    for grade, body in (("1010", block.group(1)), ("855", block.group(2))):
        found = []
        for name in ("START_LEVEL", "STATUS_DELAY"):
            match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", body)
            if not match:
                raise ModelError(f"{rtl_file} sets no {name} for the {GRADES[grade]['name']} grade")
            found.append(int(match.group(1)))
        values[grade] = tuple(found)
    return values


def choose_new(index, salt):
    mixed = (index * 0x9E3779B1 + salt * 0x85EBCA77) & 0xFFFFFFFF
    mixed ^= mixed >> 15
    mixed = (mixed * 0x2C1B3C6D) & 0xFFFFFFFF
    mixed ^= mixed >> 12
    return bool(mixed & 1)


class Clocks:
    """Edges of both clocks and what each pointer synchronizer samples.

    Core edge e is at e * core_period and ends core cycle e. Word edge k is at
    phase + k * word_period. The port register samples word k of the line at
    word edge k and the FIFO writes it at word edge k + 1, so the write count
    is k after word edge k. A change at the same instant as a sampling edge
    is sampled old.
    """

    def __init__(self, core_period, word_period, phase, variant, salt):
        self.core_period = core_period
        self.word_period = word_period
        self.phase = phase
        self.variant = variant
        self.salt = salt
        self.window = 0 if variant == "no spread" else SPREAD_WINDOW

    def _pick(self, old, new, index):
        if self.variant in ("no spread", "spread new"):
            return new
        if self.variant == "spread mixed" and choose_new(index, self.salt):
            return new
        return old

    def writes_seen(self, edge):
        """Write count that the first core synchronizer flop takes at a core edge."""
        time = edge * self.core_period - self.phase
        old = (time - self.window) // self.word_period
        new = (time + self.window - 1) // self.word_period
        return max(0, self._pick(old, new, new))

    def first_edge_seeing(self, count):
        """First core edge at which the first synchronizer flop takes this write count."""
        if count <= 0:
            return -1
        time = self.phase + count * self.word_period
        old = -((-(time + self.window)) // self.core_period)
        new = (time - self.window) // self.core_period + 1
        return self._pick(old, new, count)

    def last_core_edge_seen(self, word_edge):
        """Last core edge whose read pointer the first word synchronizer flop takes at a word edge."""
        time = self.phase + word_edge * self.word_period
        old = (time - self.window) // self.core_period
        new = (time + self.window - 1) // self.core_period
        return self._pick(old, new, new + 7919)

    def last_core_edge_before(self, word_edge):
        return (self.phase + word_edge * self.word_period - 1) // self.core_period

    def core_edge_time(self, edge):
        return edge * self.core_period

    def word_edge_time(self, word_edge):
        return self.phase + word_edge * self.word_period


def reads_after_edge(burst, previous, edge):
    """Read count after a core edge near a burst's cycle 0, from that burst and the one before."""
    start, length, reads = burst
    if edge < start:
        start, length, reads = previous
        if edge < start:
            raise ModelError("a read pointer sample falls before the previous burst")
    return reads + min(length, edge - start + 1)


def run_case(clocks, start_level, frames):
    """Every burst of the settling frame and the counted frames, and the figures of the counted ones."""
    bursts = []
    starts = []
    counted_bursts = []
    codewords = []
    read_end = 0
    free_cycle = 1
    last_codeword_start = None
    total_frames = SETTLING_FRAMES + frames

    figures = {
        "bursts": 0,
        "codewords": 0,
        "dry_removal": 0,
        "dry_lookahead": 0,
        "least_lookahead": None,
        "peak_reader": 0,
        "peak_writer": 0,
        "peak_held": 0,
        "full": False,
    }

    # Bursts in line order from a frame start, in SYNC. A burst that runs dry
    # is counted and carried on as if its words had been there, since the
    # block's return to HUNT is not modelled.
    frame = 0
    part = -1
    while frame < total_frames or part <= 4:
        if part < 0:
            length = PSBD_WORDS
        elif part == CODEWORDS - 1:
            length = SHORT_WORDS
        else:
            length = CODEWORD_WORDS

        # Decided one cycle ahead, on the level left after that cycle's removal
        decision = max(free_cycle, clocks.first_edge_seeing(start_level + read_end) + 2)
        if part >= 0 and last_codeword_start is not None:
            decision = max(decision, last_codeword_start + CODEWORD_SPACING - 1)
        start = decision + 1
        reads = read_end
        counted = SETTLING_FRAMES <= frame < total_frames
        bursts.append((start, length, reads))
        starts.append(start)
        counted_bursts.append(counted)

        # The level never rises within a burst, since at most one write
        # arrives per core cycle, so its last removal and its look-ahead read
        # see the least.
        level_first = clocks.writes_seen(start - 2) - reads
        level_last = clocks.writes_seen(start + length - 3) - reads - (length - 1)
        level_lookahead = clocks.writes_seen(start + length - 2) - reads - length
        if counted:
            figures["bursts"] += 1
            figures["peak_reader"] = max(figures["peak_reader"], level_first)
            if level_last <= 0:
                figures["dry_removal"] += 1
            if part >= 0:
                figures["codewords"] += 1
                if level_lookahead <= 0 < level_last:
                    figures["dry_lookahead"] += 1
                if figures["least_lookahead"] is None or level_lookahead < figures["least_lookahead"]:
                    figures["least_lookahead"] = level_lookahead

        if part >= 0:
            codewords.append((start, length, reads, counted))
            last_codeword_start = start
        read_end = reads + length
        free_cycle = start + length - 1

        if part == CODEWORDS - 1:
            part = -1
            frame += 1
        else:
            part += 1

    # Writer's view and words held, around each burst's first removal. The
    # writer's view is highest at the last write before the word side sees
    # that removal or the write after it, and the words held at the last
    # write before the removal. The writer refuses a word while it sees 32.
    previous = (0, 0, 0)
    for burst, counted in zip(bursts, counted_bursts):
        start, length, reads = burst
        last_word_edge = (start * clocks.core_period - clocks.phase) // clocks.word_period
        for word_edge in (last_word_edge + 1, last_word_edge + 2, last_word_edge + 3):
            writer_level = word_edge - reads_after_edge(burst, previous, clocks.last_core_edge_seen(word_edge - 2))
            if writer_level > FIFO_ENTRIES:
                figures["full"] = True
            if counted and writer_level > figures["peak_writer"]:
                figures["peak_writer"] = writer_level
        if counted and last_word_edge > 0:
            held = last_word_edge - reads_after_edge(burst, previous, clocks.last_core_edge_before(last_word_edge))
            figures["peak_held"] = max(figures["peak_held"], held)
        previous = burst

    # Status against burst starts, for each status delay. Bursts are at
    # least 6 cycles apart, so the nearest start is one of four.
    patterns = {}
    for start, length, reads, counted in codewords:
        if counted:
            status = start + STATUS_CYCLE + length
            index = bisect.bisect_left(starts, status)
            pattern = tuple(other - status for other in starts[max(0, index - 1):index + 3])
            patterns[pattern] = patterns.get(pattern, 0) + 1
    figures["nearest_status"] = {}
    figures["statuses_close"] = {}
    for delay in STATUS_DELAYS:
        distances = [(min(abs(offset - delay) for offset in pattern), count) for pattern, count in patterns.items()]
        figures["nearest_status"][delay] = min(distance for distance, count in distances) if distances else None
        figures["statuses_close"][delay] = sum(count for distance, count in distances if distance <= CLEARANCE)

    # From the word edge that samples a codeword's first raw word on dsp_data,
    # and from its write, to the core edge that registers its first corrected
    # word on fs_data
    pin_delays = []
    write_delays = []
    for start, length, reads, counted in codewords:
        if counted:
            output = clocks.core_edge_time(start + OUTPUT_EDGE)
            pin_delays.append(output - clocks.word_edge_time(reads))
            write_delays.append(output - clocks.word_edge_time(reads + 1))
    figures["pin_delay"] = (min(pin_delays), max(pin_delays)) if pin_delays else None
    figures["write_delay"] = (min(write_delays), max(write_delays)) if write_delays else None
    return figures


def grade_cases(grade, phases):
    """Clocks of every case of a grade: label, core period, word period and word clock phase."""
    core_period = GRADES[grade]["core_period"]
    cases = [(f"phase {step}/{phases}", core_period, WORD_PERIOD, step * core_period // phases)
             for step in range(phases)]
    cases.append(("bench phase", core_period, WORD_PERIOD, BENCH_PHASE))
    slow_core = round_to_10fs(core_period * 1_000_000 / (1_000_000 + SLOW_PPM))
    slow_word = round_to_10fs(WORD_PERIOD * (1_000_000 + SLOW_PPM) / 1_000_000)
    cases.append(("slow word", slow_core, slow_word, BENCH_PHASE))
    return cases


def run_grade(grade, start_level, phases, frames):
    results = []
    for salt, (label, core_period, word_period, phase) in enumerate(grade_cases(grade, phases)):
        for variant in VARIANTS:
            clocks = Clocks(core_period, word_period, phase, variant, salt)
            results.append((label, variant, run_case(clocks, start_level, frames)))
    return results


def least_of(results, key, variants=VARIANTS):
    values = [figures[key] for label, variant, figures in results if variant in variants and figures[key] is not None]
    return min(values) if values else None


def most_of(results, key):
    return max(figures[key] for label, variant, figures in results)


def span_of(results, key):
    spans = [figures[key] for label, variant, figures in results if figures[key] is not None]
    if not spans:
        return "none"
    return f"{min(low for low, high in spans) / 1e6:.2f} to {max(high for low, high in spans) / 1e6:.2f} ns"


def never_dry(results, variants):
    chosen = [figures for label, variant, figures in results if variant in variants]
    return bool(chosen) and all(figures["dry_removal"] == 0 and figures["dry_lookahead"] == 0 and not figures["full"]
                                for figures in chosen)


def case_line(grade, label, variant, figures, status_delay):
    return (f"{GRADES[grade]['name']} {label} {variant}: {figures['bursts']} bursts "
            f"({figures['codewords']} codewords), dry {figures['dry_removal']} at a removal and "
            f"{figures['dry_lookahead']} at the look-ahead read, least look-ahead level {figures['least_lookahead']}, "
            f"peak {figures['peak_reader']} reader {figures['peak_writer']} writer {figures['peak_held']} held, "
            f"nearest status {figures['nearest_status'][status_delay]} cycles from a burst start "
            f"({figures['statuses_close'][status_delay]} within {CLEARANCE}), dsp_data to fs_data "
            f"{span_of([(label, variant, figures)], 'pin_delay')}, write to fs_data "
            f"{span_of([(label, variant, figures)], 'write_delay')}")


def grade_line(grade, start_level, status_delay, results, margin):
    bursts = sum(figures["bursts"] for label, variant, figures in results)
    dry = sum(figures["dry_removal"] + figures["dry_lookahead"] for label, variant, figures in results)
    nearest = min(figures["nearest_status"][status_delay] for label, variant, figures in results)
    against = "" if margin is None else f" against the 855.36 MHz grade's {margin}"
    return (f"{GRADES[grade]['name']} at level {start_level} and status delay {status_delay}: {len(results)} cases, "
            f"{dry} of {bursts} bursts dry, least look-ahead level {least_of(results, 'least_lookahead')}{against}, "
            f"peak {most_of(results, 'peak_reader')} reader {most_of(results, 'peak_writer')} writer "
            f"{most_of(results, 'peak_held')} held of {FIFO_ENTRIES}, nearest status {nearest} cycles, "
            f"dsp_data to fs_data {span_of(results, 'pin_delay')}, write to fs_data {span_of(results, 'write_delay')}")


def grade_faults(grade, start_level, status_delay, results, margin):
    """Reasons why a grade fails, none when it passes."""
    name = GRADES[grade]["name"]
    if any(figures["codewords"] == 0 or figures["pin_delay"] is None for label, variant, figures in results):
        return [f"{name}: a case counted no codeword"]
    faults = []
    full = [f"{label} {variant}" for label, variant, figures in results if figures["full"]]
    if full:
        faults.append(f"{name} at level {start_level}: the FIFO refuses a write in {len(full)} cases")
    dry_removal = sum(figures["dry_removal"] for label, variant, figures in results)
    dry_lookahead = sum(figures["dry_lookahead"] for label, variant, figures in results)
    if dry_removal or dry_lookahead:
        bursts = sum(figures["bursts"] for label, variant, figures in results)
        faults.append(f"{name} at level {start_level}: {dry_removal + dry_lookahead} of {bursts} bursts run dry "
                      f"({dry_removal} at a removal, {dry_lookahead} at the look-ahead read)")
    peak = max(most_of(results, "peak_reader"), most_of(results, "peak_writer"))
    if peak >= FIFO_ENTRIES:
        faults.append(f"{name} at level {start_level}: the FIFO reaches {peak} of {FIFO_ENTRIES} entries")
    close = sum(figures["statuses_close"][status_delay] for label, variant, figures in results)
    if close:
        nearest = min(figures["nearest_status"][status_delay] for label, variant, figures in results)
        faults.append(f"{name} at status delay {status_delay}: {close} statuses act within {CLEARANCE} cycles "
                      f"of a burst start (nearest {nearest})")
    least = least_of(results, "least_lookahead")
    if margin is not None and least < margin:
        faults.append(f"{name} at level {start_level}: least look-ahead level {least} is below the "
                      f"855.36 MHz grade's {margin}")
    return faults


def check(arguments, parameters):
    grades = [arguments.grade] if arguments.grade else ["855", "1010"]
    faults = []
    margin = None
    for grade in grades:
        start_level, status_delay = parameters[grade]
        if arguments.level is not None:
            start_level = arguments.level
        if arguments.status_delay is not None:
            status_delay = arguments.status_delay
        if status_delay not in STATUS_DELAYS:
            raise ModelError(f"status delay {status_delay} is outside 0 to {STATUS_DELAYS[-1]}")

        results = run_grade(grade, start_level, arguments.phases, arguments.frames)
        for label, variant, figures in results:
            print(case_line(grade, label, variant, figures, status_delay))

        # The faster grade must leave the words at the look-ahead read that the
        # slower grade leaves at its own level
        if grade == "855" and start_level == parameters["855"][0]:
            margin = least_of(results, "least_lookahead")
        grade_margin = None
        if grade == "1010":
            if margin is None:
                margin = least_of(run_grade("855", parameters["855"][0], arguments.phases, arguments.frames),
                                  "least_lookahead")
            grade_margin = margin
        print(grade_line(grade, start_level, status_delay, results, grade_margin))
        faults.extend(grade_faults(grade, start_level, status_delay, results, grade_margin))
    return faults


def level_line(grade, level, results):
    full = any(figures["full"] for label, variant, figures in results)
    return (f"{GRADES[grade]['name']} level {level}: least look-ahead level "
            f"{least_of(results, 'least_lookahead', ('no spread',))} without the spread, "
            f"{least_of(results, 'least_lookahead')} with it, peak {most_of(results, 'peak_reader')} reader "
            f"{most_of(results, 'peak_writer')} writer {most_of(results, 'peak_held')} held"
            f"{', a write refused' if full else ''}")


def search(arguments, parameters):
    """Least levels and clear status delays of both grades."""
    faults = []
    margin = None
    for grade in ("855", "1010"):
        name = GRADES[grade]["name"]
        rtl_level = parameters[grade][0]
        plain = None
        spread = None
        leaving = None
        results_at = {}

        # Levels upwards, until every figure of the rule is found
        for level in range(1, FIFO_ENTRIES):
            results = run_grade(grade, level, arguments.phases, arguments.frames)
            results_at[level] = results
            print(level_line(grade, level, results))
            if plain is None and never_dry(results, ("no spread",)):
                plain = level
            if spread is None and never_dry(results, VARIANTS):
                spread = level
            if grade == "855" and level == rtl_level:
                margin = least_of(results, "least_lookahead")
            if grade == "1010" and leaving is None and never_dry(results, VARIANTS) \
                    and least_of(results, "least_lookahead") >= margin \
                    and most_of(results, "peak_writer") < FIFO_ENTRIES:
                leaving = level
            if any(figures["full"] for label, variant, figures in results):
                break
            if plain is not None and spread is not None and level >= rtl_level \
                    and (grade == "855" or leaving is not None):
                break

        print(f"{name}: least level that never runs dry {plain} without the synchronizer's spread, "
              f"{spread} with it")
        if plain is None or spread is None:
            faults.append(f"{name}: no level keeps every burst from running dry")
        if grade == "855":
            print(f"{name}: level {rtl_level} leaves at least {margin} words at the look-ahead read")
            if margin is None or margin < 1:
                faults.append(f"{name}: level {rtl_level} runs dry")
                return faults
            levels = [rtl_level]
        else:
            print(f"{name}: least level that leaves {margin} words at the look-ahead read: {leaving}")
            if leaving is None:
                faults.append(f"{name}: no level leaves {margin} words at the look-ahead read")
                return faults
            levels = [leaving] + ([rtl_level] if rtl_level != leaving else [])
            if rtl_level not in results_at:
                results_at[rtl_level] = run_grade(grade, rtl_level, arguments.phases, arguments.frames)

        # Status delays at the chosen level, and at the top module's if it differs
        for level in levels:
            clear = []
            for delay in STATUS_DELAYS:
                results = results_at[level]
                nearest = min(figures["nearest_status"][delay] for label, variant, figures in results)
                if all(figures["statuses_close"][delay] == 0 for label, variant, figures in results):
                    clear.append(delay)
                print(f"{name} level {level} status delay {delay}: status in cycle "
                      f"{STATUS_CYCLE + CODEWORD_WORDS + delay}, nearest burst start {nearest} cycles away")
            print(f"{name} level {level}: status delays clear of burst starts: "
                  f"{', '.join(str(delay) for delay in clear) or 'none'}")
            if grade == "855" and 0 not in clear:
                faults.append(f"{name}: status delay 0 falls within {CLEARANCE} cycles of a burst start")
            if grade == "1010" and not clear:
                faults.append(f"{name} level {level}: no status delay keeps clear of burst starts")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", choices=sorted(GRADES), help="one grade (default both)")
    parser.add_argument("--level", type=int, help="burst start level instead of the top module's")
    parser.add_argument("--status-delay", type=int, help="status delay instead of the top module's")
    parser.add_argument("--phases", type=int, default=16, help="word clock phases per grade")
    parser.add_argument("--frames", type=int, default=3, help="frames counted after the settling frame")
    parser.add_argument("--rtl", default="rtl/dsfec.sv", help="top module with the grades' parameters")
    parser.add_argument("--search", action="store_true", help="least levels and clear status delays")
    arguments = parser.parse_args()

    faults = []
    if (arguments.level is not None or arguments.status_delay is not None) and not arguments.grade:
        faults.append("--level and --status-delay need --grade")
    if arguments.level is not None and not 1 <= arguments.level < FIFO_ENTRIES:
        faults.append(f"level {arguments.level} is outside 1 to {FIFO_ENTRIES - 1}")
    if arguments.phases < 8:
        faults.append(f"{arguments.phases} phases, fewer than 8")
    if arguments.frames < 3:
        faults.append(f"{arguments.frames} frames after settling, fewer than 3")
    if not faults:
        try:
            parameters = rtl_parameters(arguments.rtl)
            faults = search(arguments, parameters) if arguments.search else check(arguments, parameters)
        except ModelError as error:
            faults = [f"cannot model the case: {error}"]

    if faults:
        print("CYCLE COUNT FAIL: " + "; ".join(faults))
        return 1
    print("CYCLE COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

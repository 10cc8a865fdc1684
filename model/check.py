#!/usr/bin/env python3
"""Cross-check of the bit-exact decoder model against the textbook decoder,
plus the frame, scrambler and counter structure models, the superframe
counter runs and the register ring's defaults and counters.

usage: python3 model/check.py [--corrupt-forney] [--count-frames]

--corrupt-forney flips one bit of the first error value that the bit-exact
model computes, to show that the check fails on a bad model.
--count-frames counts every differing frame, as release 1.3 did, to show
that the counter run cases fail.
"""

import argparse
import random
import sys
import time

import cases
import decoder
import frame
import ring
import rs
import textbook
from gf import EXP, LOG, ORDER

SEED = 20240
LENGTHS = (rs.FULL_LENGTH, rs.SHORT_LENGTH)


class Tally:
    def __init__(self, name):
        self.name = name
        self.cases = 0
        self.within = 0
        self.corrected = 0
        self.solver_flag = 0
        self.root_count = 0
        self.erase_over = 0
        self.miscorrected = 0
        self.mismatches = 0


failures = []


def fail(label, message):
    failures.append(f"{label}: {message}")


def compare(case, tally):
    """Run both decoders on one case and record any disagreement."""
    a = decoder.decode(case.received, case.candidates)
    b = textbook.decode(case.received, case.candidates)
    f = len(case.erasures)
    problems = []

    if a.erased != b.erased or [i for i in range(case.n) if a.erased[i]] != case.erasures:
        problems.append("erasure lists differ")
    if a.erase_over != b.erase_over:
        problems.append("erase_over differs")

    over = decoder.STATUS_ERASE_OVER if b.erase_over else 0
    if a.correctable != b.correctable:
        problems.append(f"correctable: model {a.correctable}, textbook {b.correctable}")
    elif a.correctable:
        if a.data != b.data:
            problems.append("corrected data differ")
        expected = over | b.errors << 5 | f
        if a.status != expected:
            problems.append(f"status {a.status:03x}, expected {expected:03x}")
        if a.fixed != [x != y for x, y in zip(a.data, case.received)]:
            problems.append("fixed flags differ from the changed bytes")
    else:
        expected = decoder.STATUS_UNCORRECTABLE | over | f
        if a.status != expected:
            problems.append(f"status {a.status:03x}, expected {expected:03x}")
        if a.solver_flag and (a.data != case.received or any(a.fixed)):
            problems.append("solver flag but data changed")

    if case.within_capability and not (a.correctable and a.data == case.codeword):
        problems.append("not corrected within 2e + f <= 32")

    tally.cases += 1
    if case.within_capability:
        tally.within += 1
    if a.correctable and a.data == case.codeword:
        tally.corrected += 1
    elif a.correctable:
        tally.miscorrected += 1
    elif a.solver_flag:
        tally.solver_flag += 1
    else:
        tally.root_count += 1
    if a.erase_over:
        tally.erase_over += 1
    if problems:
        tally.mismatches += 1
        fail(f"{case.label} n={case.n} e={len(case.errors)} f={f}", ", ".join(problems))
    return a


# Unit checks

def check_units():
    rng = random.Random(SEED)

    # known case first, so --corrupt-forney hits a correctable codeword
    data = [(5 * j + 1) & 0xFF for j in range(rs.FULL_LENGTH - rs.PARITY)]
    codeword = rs.encode(data)
    received = list(codeword)
    for i, value in ((3, 0x11), (100, 0x80), (240, 0x01), (7, 0x5A), (8, 0x00)):
        received[i] ^= value
    marks = [3] * rs.FULL_LENGTH
    marks[7] = marks[8] = 0
    smoke = cases.Case("smoke", codeword, received, marks, 1)
    compare(smoke, Tally("smoke"))

    # encoder output has zero syndromes, Horner by four equals r(alpha^j)
    for n in LENGTHS:
        for _ in range(5):
            word = cases.random_codeword(rng, n)
            if any(decoder.syndromes(word)):
                fail("encoder", f"n={n} codeword with a nonzero syndrome")
            noisy = [rng.randrange(256) for _ in range(n)]
            direct = []
            for j in range(rs.PARITY):
                s = 0
                for i, r in enumerate(noisy):
                    if r:
                        s ^= EXP[(LOG[r] + (n - 1 - i) * j) % ORDER]
                direct.append(s)
            if decoder.syndromes(noisy) != direct:
                fail("syndromes", f"n={n} four-byte Horner differs from direct evaluation")

    # a codeword not received whole passes as received
    case = cases.make_case(rng, "abort", rs.FULL_LENGTH, 2, 0)
    result = decoder.decode(case.received, case.candidates, aborted=True)
    if result.data != case.received or any(result.fixed) or result.status != decoder.STATUS_UNCORRECTABLE:
        fail("abort", f"status {result.status:03x} or data changed")

    # threshold 0 turns erasures off
    case = cases.make_case(rng, "threshold 0", rs.FULL_LENGTH, 3, 0, threshold=0)
    if case.erasures or decoder.decode(case.received, case.candidates).status != 3 << 5:
        fail("threshold 0", "erasures with the threshold at 0")


# Register ring

def check_ring():
    defaults = {"erase_threshold": 1, "enter_count": 2, "miss_limit": 2, "uncorr_limit": 8}
    word = ring.default_thresholds()
    if word != 0x2089 or any(ring.field(word, name) != value for name, value in defaults.items()):
        fail("ring", f"default thresholds {word:04x}, expected 2089")

    # sync_losses and sfc_mismatches stop at 255
    for name in ("sync_losses", "sfc_mismatches"):
        steps = [ring.count(name, 254), ring.count(name, 255), ring.count(name, 0, 300)]
        if steps != [255, 255, 255]:
            fail("ring", f"{name} after 254, 255 and 300 events: {steps}")

    # the others wrap, the byte count by up to four a cycle
    for name, value, events, expected in (("codewords", 0xFFFFFF, 1, 0),
                                          ("uncorrectable", 0xFFFF, 1, 0),
                                          ("corrected_bytes", 0xFFFFFE, 4, 2),
                                          ("codewords", 0x1234, 1, 0x1235)):
        if ring.count(name, value, events) != expected:
            fail("ring", f"{name} from {value:x} with {events} events: {ring.count(name, value, events):x}, "
                 f"expected {expected:x}")


# Decoder cross-checks

def random_cases(count):
    rng = random.Random(SEED + 1)
    tally = Tally("random")
    for number in range(count):
        n = LENGTHS[number % 2]
        errors = rng.randint(0, 20)
        candidates = rng.randint(0, 20)
        compare(cases.make_case(rng, f"random {number}", n, errors, candidates), tally)
    return tally


def dr3_cases(draws):
    rng = random.Random(SEED + 2)
    tally = Tally("DR-3 (f=16,e=8; f=2,e=15)")
    for f, e in ((16, 8), (2, 15)):
        for n in LENGTHS:
            for draw in range(draws):
                compare(cases.make_case(rng, f"DR-3 f={f} e={e} #{draw}", n, e, f), tally)
    return tally


def boundary_cases(draws):
    rng = random.Random(SEED + 3)
    tally = Tally("2e+f = 32 (31 for odd f)")
    for f in range(17):
        e = (32 - f) // 2
        for n in LENGTHS:
            for draw in range(draws):
                compare(cases.make_case(rng, f"boundary f={f} #{draw}", n, e, f), tally)
    return tally


def beyond_cases(draws):
    rng = random.Random(SEED + 4)
    tally = Tally("2e+f = 33 to 40")
    for total in range(33, 41):
        for f in range(total % 2, 17, 2):
            e = (total - f) // 2
            for n in LENGTHS:
                for draw in range(draws):
                    compare(cases.make_case(rng, f"beyond {total} f={f} #{draw}", n, e, f), tally)
    return tally


def dr6():
    case = cases.dr6_case()
    inside, outside, _ = case.support
    weight = sum(1 for e in case.error if e)
    own = decoder.decode(case.received)
    full = decoder.decode(case.received, search_length=rs.FULL_LENGTH)
    reference = textbook.decode(case.received)
    extended = textbook.decode([0] * (rs.FULL_LENGTH - rs.SHORT_LENGTH) + case.received)
    outside_index = rs.FULL_LENGTH - 1 - outside

    print(f"DR-6: 17 errors in the 160-byte codeword, full-length codeword of weight 33 "
          f"with one symbol at exponent {outside}")
    print(f"  search over 248 positions: L = {full.degree}, roots = {len(full.roots)}, "
          f"would pass = {full.correctable}")
    print(f"  search over 160 positions: L = {own.degree}, roots = {len(own.roots)}, "
          f"status = {own.status:03x}")
    print(f"  textbook, 160 positions: correctable = {reference.correctable}; on the zero-extended "
          f"248-byte word: correctable = {extended.correctable}, "
          f"byte {outside_index} becomes {extended.data[outside_index]:02x}")

    if weight != 17 or len(inside) != 32 or not rs.SHORT_LENGTH <= outside < rs.FULL_LENGTH:
        fail("DR-6", "construction is not 17 errors with 32 + 1 support")
    if not (full.degree == 16 and len(full.roots) == 16 and full.correctable):
        fail("DR-6", "a 248-position search does not pass the case")
    if own.correctable or len(own.roots) >= own.degree or own.status != decoder.STATUS_UNCORRECTABLE:
        fail("DR-6", "the 160-position search does not flag the case")
    if reference.correctable:
        fail("DR-6", "textbook decoder corrects the case")
    if not extended.correctable or extended.data[outside_index] == 0:
        fail("DR-6", "full-length decode does not land on the neighbouring codeword")


# Frame checks

def check_frame():
    rng = random.Random(SEED + 5)

    # block scrambler against the bit recurrence over a whole payload
    count = rng.getrandbits(frame.COUNTER_BITS)
    length = 8 * frame.PAYLOAD_BYTES
    bits = frame.scrambler_bits(count, length)
    if int("".join(map(str, bits)), 2) != frame.scrambler_sequence(count, length):
        fail("scrambler", "block sequence differs from the recurrence")
    if bits[:58] != [frame.scrambler_preset(count) >> (57 - n) & 1 for n in range(58)]:
        fail("scrambler", "preset")

    # counter structure and its check, every single-bit error caught
    for value in (0, 1, frame.COUNTER_MASK, count):
        structure = frame.counter_structure(value)
        if not frame.structure_ok(structure) or frame.structure_count(structure) != value:
            fail("counter structure", f"{value:x} fails its own check")
        if any(frame.structure_ok(structure ^ 1 << bit) for bit in range(64)):
            fail("counter structure", f"{value:x} passes with a bit flipped")

    # build, split at several offsets, parse
    data = [[rng.randrange(256) for _ in range(frame.codeword_length(c) - rs.PARITY)]
            for c in range(frame.CODEWORDS)]
    stream = frame.build_frame(count, data)
    for offset in (0, 4, 13, 31):
        words = frame.split_words(stream, offset, before=rng.getrandbits(32), fill=rng.getrandbits(32))
        marks = [0xFF] * len(words)
        # raw byte 30 at mark 0
        marks[7] &= ~(3 << 4)
        parsed = frame.parse_frame(words, offset, marks)
        if parsed["psync_errors"] or not parsed["counter_ok"] or parsed["counter"] != count:
            fail("frame", f"offset {offset}: PSBd not found")
        if any(parsed["codewords"][c][:len(data[c])] != data[c] for c in range(frame.CODEWORDS)):
            fail("frame", f"offset {offset}: payload differs after descrambling")
        # aligned payload bytes whose bits overlap raw bits 240 to 247
        aligned = [m for c in parsed["codeword_marks"] for m in c]
        low = [m for m in range(len(aligned)) if aligned[m] == 0]
        want = [m - frame.PSBD_BYTES for m in range(frame.FRAME_BYTES)
                if offset + 8 * m <= 247 and offset + 8 * m + 7 >= 240]
        if low != want:
            fail("frame", f"offset {offset}: aligned marks {low}, expected {want}")

    # line errors in a codeword are corrected after descrambling
    corrupted = bytearray(stream)
    start = frame.PSBD_BYTES + 5 * rs.FULL_LENGTH
    for i in rng.sample(range(rs.FULL_LENGTH), 16):
        corrupted[start + i] ^= rng.randrange(1, 256)
    parsed = frame.parse_frame(frame.split_words(corrupted, 9), 9)
    result = decoder.decode(parsed["codewords"][5])
    if not result.correctable or result.data_out != data[5] or result.status != 16 << 5:
        fail("frame", f"16 line errors in codeword 5 not corrected, status {result.status:03x}")


# Superframe counter runs, frame by frame after a lock: M matches the local
# count, D differs from it, B fails its check, H is a return to HUNT and a
# new lock. These are the front end's unit bench cases.
COUNTER_CASES = (
    ("isolated", "DM", "10"),
    ("run of three", "DDDM", "1000"),
    ("two runs", "DMDDM", "10100"),
    ("across a failed check", "DBDM", "1000"),
    ("across HUNT", "DDHD", "101"),
)


def counter_pulses(kinds, lock):
    check = frame.CounterCheck()
    check.lock(frame.counter_structure(lock))
    step = 0
    pulses = ""
    for kind in kinds:
        if kind == "H":
            check.hunt()
            lock += step + 1000
            check.lock(frame.counter_structure(lock))
            step = 0
            continue
        step += 1
        structure = frame.counter_structure(lock + step + (5 if kind == "D" else 0))
        if kind == "B":
            structure ^= 1 << 20
        pulses += str(check.frame(structure))
    return pulses


def check_counter_runs():
    rng = random.Random(SEED + 6)
    # the second lock makes the local count wrap at the first frame
    for lock in (rng.getrandbits(frame.COUNTER_BITS), frame.COUNTER_MASK):
        for name, kinds, expected in COUNTER_CASES:
            pulses = counter_pulses(kinds, lock)
            if pulses != expected:
                fail("counter runs", f"{name} from {lock:x}: pulses {pulses}, expected {expected}")


def main():
    parser = argparse.ArgumentParser(usage="python3 model/check.py [--corrupt-forney] [--count-frames]")
    parser.add_argument("--corrupt-forney", action="store_true",
                        help="flip one bit of the first error value of the bit-exact model")
    parser.add_argument("--count-frames", action="store_true",
                        help="count every differing frame instead of every run")
    arguments = parser.parse_args()

    if arguments.count_frames:
        counted_frame = frame.CounterCheck.frame

        def every_frame(check, structure):
            check.differed = False
            return counted_frame(check, structure)

        frame.CounterCheck.frame = every_frame

    if arguments.corrupt_forney:
        original = decoder.error_value
        calls = []

        def corrupted(*values):
            value = original(*values)
            calls.append(value)
            return value ^ 1 if len(calls) == 1 else value

        decoder.error_value = corrupted

    started = time.time()
    check_units()
    check_ring()
    tallies = [random_cases(3000), dr3_cases(25), boundary_cases(8), beyond_cases(4)]
    dr6()
    check_frame()
    check_counter_runs()

    print()
    print(f"{'set':28} {'cases':>6} {'within':>7} {'>16 cand':>9} {'corrected':>10} "
          f"{'flagged':>8} {'roots':>6} {'miscorr':>8} {'mismatch':>9}")
    for t in tallies:
        print(f"{t.name:28} {t.cases:6} {t.within:7} {t.erase_over:9} {t.corrected:10} "
              f"{t.solver_flag:8} {t.root_count:6} {t.miscorrected:8} {t.mismatches:9}")
    print("flagged: uncorrectable by the solver (2L - f > 32); roots: root count differs from L")
    print(f"total {sum(t.cases for t in tallies)} cases in {time.time() - started:.1f} s")

    if failures:
        print(f"\nFAIL: {len(failures)} problems")
        for line in failures[:20]:
            print("  " + line)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Checks the reference model against exact arithmetic, its own rules and the files in tests/cases/."""

import argparse
import random
import sys
import time
from fractions import Fraction

import make_cases as cases
import npe_model as model

RANDOM_FIELDS = 200_000
MULTIPLES_PER_POWER = 25_000
ALL_MULTIPLES_UP_TO = 30_000
LONG_MULTIPLES_PER_POWER = 2_000


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        return ok


# power table

def rule_holds(q, entry):
    """Entry against the table rule, by multiplication only."""
    value = entry[0] << 64 | entry[1]
    if not (1 << 127) <= value < (1 << 128):
        return False
    if q >= 0:
        power = 5 ** q
        shift = power.bit_length() - 128
        if shift <= 0:
            return value == power << -shift
        return value << shift <= power < (value + 1) << shift

    # value = floor((floor(2^b / 5^k) + 1) / 2^s), so (value 2^s - 1) 5^k <= 2^b < ((value + 1) 2^s - 1) 5^k
    power = 5 ** -q
    z = 1
    while (1 << z) < power:
        z += 1
    b = z + 127 if q >= -27 else 2 * z + 128
    for s in (b - z - 128, b - z - 127):
        if s >= 0 and ((value << s) - 1) * power <= 1 << b < (((value + 1) << s) - 1) * power:
            return True
    return False


def check_table(results, entries):
    bad = [q for q in range(model.SMALLEST_POWER, model.LARGEST_POWER + 1)
           if not rule_holds(q, entries[q - model.SMALLEST_POWER])]
    results.check("table has 651 entries", len(entries) == model.TABLE_ENTRIES, str(len(entries)))
    results.check("every table entry follows the rule", not bad, f"{len(bad)} wrong, first q {bad[:5]}")

    zero_low = [q for q in range(model.SMALLEST_POWER, model.LARGEST_POWER + 1)
                if entries[q - model.SMALLEST_POWER][1] == 0]
    results.check("low half is zero exactly for q from 0 to 27", zero_low == list(range(0, 28)),
                  f"zero for {zero_low[:3]}..{zero_low[-3:]}" if zero_low else "never zero")

    # published entries of the method
    known = {
        -342: (0xEEF453D6923BD65A, 0x113FAA2906A13B3F),
        -2: (0xA3D70A3D70A3D70A, 0x3D70A3D70A3D70A4),
        -1: (0xCCCCCCCCCCCCCCCC, 0xCCCCCCCCCCCCCCCD),
        0: (0x8000000000000000, 0x0),
        1: (0xA000000000000000, 0x0),
    }
    wrong = [q for q, entry in known.items() if entries[q - model.SMALLEST_POWER] != entry]
    results.check("known table entries", not wrong, f"q {wrong}")

    path = cases.CASES / "power_table.memh"
    if not path.is_file():
        results.check("power_table.memh matches the table", False, "file missing")
        return
    lines = path.read_text().splitlines()
    rows = [line for line in lines[1:] if line]
    ok = lines[0] == cases.HEADER and rows == cases.table_lines(entries)
    results.check("power_table.memh matches the table", ok, f"{len(rows)} lines")


# grammar and fields

def check_grammar(results, slots, entries):
    sign_bit = model.SIGN_BIT
    infinity = model.INFINITY_BITS
    examples = [
        # text, status, reason, kind, w, q, data
        (b"5", 0, 0, "scaled", 5, 0, 0x4014000000000000),
        (b"5.", 0, 0, "scaled", 5, 0, 0x4014000000000000),
        (b".5", 0, 0, "scaled", 5, -1, 0x3FE0000000000000),
        (b"05.50", 0, 0, "scaled", 550, -2, 0x4016000000000000),
        (b"-5", 0, 0, "scaled", 5, 0, 0xC014000000000000),
        (b"+0012.50e-003", 0, 0, "scaled", 1250, -5, None),
        (b"1E308", 0, 0, "scaled", 1, 308, None),
        (b"1000", 0, 0, "scaled", 1000, 0, 0x408F400000000000),
        (b"0.0000000000000000000001", 0, 0, "scaled", 1, -22, None),
        (b"0", 0, 0, "zero", 0, 0, 0),
        (b"-0", 0, 0, "zero", 0, 0, sign_bit),
        (b"-0.000e5", 0, 0, "zero", 0, 0, sign_bit),
        (b"0e99999", 0, 0, "zero", 0, 0, 0),
        (b"1e-343", 0, 0, "zero", 1, -343, 0),
        (b"-1e-0999", 0, 0, "zero", 1, -999, sign_bit),
        (b"1e309", 0, 0, "infinity", 1, 309, infinity),
        (b"-1e0999", 0, 0, "infinity", 1, 999, sign_bit | infinity),
        (b"12345678901234567890", 1, 1, "escalated", 0, 0, 0),
        # too many digits and exponent digits at once: the digits win, if the text fits the slot at all
        (b"12345678901234567890e9999", *((1, 1, "escalated") if slots >= 25 else (3, 0, "unfinished")), 0, 0, 0),
        (b"1e1000", 1, 2, "escalated", 0, 0, 0),
        (b"1e-0001000", 1, 2, "escalated", 0, 0, 0),
        (b"1" * slots, 1, 1, "escalated", 0, 0, 0),
        (b"1" * (slots + 1), 3, 0, "unfinished", 0, 0, 0),
        (b" " * (slots + 1), 3, 0, "unfinished", 0, 0, 0),
    ]
    for text in (b"", b".", b"+", b"-", b"e5", b"1e", b"1e+", b" 1", b"1\x00", b"1.2.3", b"1-", b"+-1", b"1e5e",
                 b"inf", b"1 ", b"\x00"):
        examples.append((text, 2, 0, "malformed", 0, 0, 0))

    wrong = []
    for text, status, reason, kind, w, q, data in examples:
        field = model.parse(text, slots, entries)
        if data is None:
            data = model.float_bits(text)
        if (field.status, field.reason, field.kind, field.w, field.q, field.data) != (status, reason, kind, w, q, data):
            wrong.append(text)
    results.check("grammar and classification examples", not wrong, f"{len(examples)} examples, wrong {wrong}")

    # queue entries, written out by hand from the entry format
    text = b"12.5e-3"
    codes = "F" * (slots - 7) + "3DB5A21"
    digit_entry = 1 << 253 | 0x1234 << 236 | 7 << 230 | int(codes, 16)
    value_entry = 4 << 253 | 1 << 252 | 0xBEEF << 236 | 0x7FB << 64 | 123
    ok = (model.queue_entry(1, False, 0x1234, text=text, slots=slots) == digit_entry
          and model.queue_entry(4, True, 0xBEEF, w=123, q=-5) == value_entry)
    results.check("queue entry formats", ok)


def check_field(field, entries, tally):
    """Fast path against exact arithmetic and the host conversion; returns an error text or None."""
    if field.still_ambiguous:
        tally["still ambiguous"] += 1
    if field.status == model.STATUS_ESCALATED:
        tally["escalated"] += 1
    if field.second_pass_needed:
        tally["second pass"] += 1
    if field.predicted:
        tally["predicted"] += 1
        if not field.second_pass_needed:
            return "predicted without a second pass"
    if field.status != model.STATUS_VALUE:
        return None
    if field.kind == "scaled":
        tally["scaled"] += 1
        correct = model.exact(field.w, field.q, field.sign)
        if field.data != correct:
            return f"fast path {field.data:016x}, exact {correct:016x}"
    host = model.float_bits(field.text)
    if field.data != host:
        return f"model {field.data:016x}, host {host:016x}"
    return None


def new_tally():
    return {"scaled": 0, "second pass": 0, "predicted": 0, "escalated": 0, "still ambiguous": 0}


def check_random(results, slots, entries):
    rng = random.Random(11)
    tally = new_tally()
    failures = []
    for _ in range(RANDOM_FIELDS):
        text = cases.shaped_field(rng, slots)
        error = check_field(model.parse(text, slots, entries), entries, tally)
        if error:
            failures.append((text, error))
    print(f"     random fields {RANDOM_FIELDS}: {tally}")
    results.check("random fields: fast path equals exact and host values", not failures,
                  f"{len(failures)} failures, first {failures[:3]}")
    results.check("random fields: no still-ambiguous product", tally["still ambiguous"] == 0,
                  str(tally["still ambiguous"]))


# vector sets

def is_midpoint(w, q):
    value = Fraction(w) * Fraction(10) ** q
    scaled = value * 2 ** 1075
    if scaled.denominator != 1:
        return False
    below = model.exact(w, q, False)
    return cases.midpoint(below) == value or (below > 0 and cases.midpoint(below - 1) == value)


def check_sets(results, slots, entries):
    decoded = {}
    for name in cases.SET_NAMES:
        path = cases.CASES / f"{name}.memh"
        if not path.is_file():
            results.check(f"{name}.memh", False, "file missing")
            continue
        lines = path.read_text().splitlines()
        records = [cases.decode(line) for line in lines[1:] if line]
        tally = new_tally()
        failures = []
        for record in records:
            field = model.parse(record["text"], slots, entries)
            have = (record["status"], record["data"], record["reason"], record["second_pass_needed"],
                    record["predicted"], record["w"], record["q"], record["spare"])
            want = (field.status, field.data, field.reason, field.second_pass_needed,
                    field.predicted, field.w, field.q, 0)
            if have != want:
                failures.append((record["text"], "record differs from the model"))
                continue
            error = check_field(field, entries, tally)
            if error:
                failures.append((record["text"], error))
        header = lines[0] == cases.HEADER if lines else False
        size = 0 < len(records) <= cases.MOST_RECORDS
        print(f"     {name}: {len(records)} records, {tally}")
        results.check(f"{name}.memh agrees with the model and exact values", header and size and not failures,
                      f"{len(failures)} failures, first {failures[:3]}")
        decoded[name] = records
    return decoded


def check_set_contents(results, slots, decoded):
    if len(decoded) != len(cases.SET_NAMES):
        results.check("set contents", False, "sets missing")
        return

    # named halfway cases and exact midpoints at every exponent of the halfway test
    halfway = {record["text"]: record for record in decoded["halfway"]}
    named = (halfway.get(b"4503599627370497.5", {}).get("data") == 0x4330000000000002
             and halfway.get(b"9007199254740995.0", {}).get("data") == 0x4340000000000002)
    powers = {record["q"] for record in decoded["halfway"]
              if record["status"] == 0 and is_midpoint(record["w"], record["q"])}
    missing = [q for q in model.HALFWAY_POWERS if q not in powers]
    results.check("halfway set: named cases and midpoints at q -4..23", named and not missing, f"missing q {missing}")

    # exact binary fractions
    fractions = decoded["exact_fractions"]
    texts = {record["text"] for record in fractions}
    exact_binary = all(record["w"] % 5 ** max(0, -record["q"]) == 0 and -27 <= record["q"] <= -1
                       for record in fractions)
    columns = {record["q"] for record in fractions}
    marks = all(record["predicted"] == (len(str(record["w"])) <= 17) for record in fractions)
    longer = sum(len(str(record["w"])) >= 18 for record in fractions)
    ok = ({b"2.5", b"0.75", b"12.25", b"0.03125"} <= texts and exact_binary and marks
          and columns == set(range(-27, 0)) and longer > 0)
    results.check("exact fraction set: every q from -27 to -1, short ones predicted, 18 and 19 digits not", ok,
                  f"{len(fractions)} records, {longer} of 18 or 19 digits")

    unpredicted = decoded["unpredicted"]
    ok = len(unpredicted) >= 200 and all(r["second_pass_needed"] and not r["predicted"] for r in unpredicted)
    results.check("unpredicted set: at least 200, all need an unpredicted second pass", ok, str(len(unpredicted)))

    zeros = decoded["zeros"]
    ok = (all(r["status"] == 0 and r["data"] & ~model.SIGN_BIT == 0 for r in zeros)
          and sum(r["text"] == b"0.00" for r in zeros) >= 32
          and any(r["data"] == model.SIGN_BIT for r in zeros))
    results.check("zero set: signed zeros only", ok)

    malformed = decoded["malformed"]
    texts = {r["text"] for r in malformed}
    ok = all(r["status"] == 2 for r in malformed) and {b"", b".", b"+", b"\x00", b"1e", b" 1"} <= texts
    results.check("malformed set: status 2 only", ok, str(len(malformed)))

    long = decoded["long"]
    lengths = {len(r["text"]) for r in long}
    ok = ({slots, slots + 1, 100} <= lengths and max(lengths) == 100
          and all((r["status"] == 3) == (len(r["text"]) > slots) for r in long))
    results.check("long set: SLOT_CHARS, SLOT_CHARS + 1 and up to 100 characters", ok)

    escalations = decoded["escalations"]
    reasons = {r["reason"] for r in escalations if r["status"] == 1}
    results.check("escalation set: digit and exponent reasons", reasons == {1, 2}, str(sorted(reasons)))

    rebuilt = cases.build(slots)
    stale = [name for name, lines in rebuilt.items()
             if (cases.CASES / name).read_text() != "\n".join(lines) + "\n"]
    results.check("tests/cases is what make_cases.py writes now", not stale, f"stale {stale}")


# prediction of the second pass

def check_prediction(results, entries):
    # A predicted field is w = m 5^k with q = -k, so w 10^q = m / 2^k. The entry is rounded up,
    # T = 2^b / 5^k + d with 0 < d < 1 and b = z + 127, so the full product is
    # wn T = m 2^(lz + b) + wn d, a multiple of 2^(lz + b) plus less than 2^64. Taking only the high
    # half hi drops wn lo, which is more than wn d because lo >= 1 > d. So H = m 2^(lz + z - 1) - 1,
    # whose lowest lz + z - 1 bits are ones. w < 10^17 < 2^57 gives lz >= 7, and 5^k > 4 gives z >= 3,
    # so at least 9 ones: the second pass is always needed. With 18 digits lz can drop to 4, and for
    # small k the run of ones is then too short.
    rng = random.Random(12)
    tested = 0
    per_power = []
    unmarked = []
    wrong = []
    for k in range(1, 28):
        power = 5 ** k
        total = (10 ** 17 - 1) // power
        if total <= ALL_MULTIPLES_UP_TO:
            multiples = list(range(1, total + 1))
        else:
            multiples = set(range(1, 2001)) | set(range(total - 1999, total + 1))
            for j in range(power.bit_length(), 58):
                middle = (1 << j) // power
                multiples |= {m for m in range(middle - 2, middle + 3) if 1 <= m <= total}
            while len(multiples) < MULTIPLES_PER_POWER:
                multiples.add(rng.randint(1, total))
            multiples = sorted(multiples)
        per_power.append(len(multiples))
        for m in multiples:
            w = m * power
            scaled = model.fast_path(w, -k, False, entries)
            tested += 1
            if not (scaled.second_pass_needed and model.predicted(w, -k, len(str(w)))):
                unmarked.append((w, -k))
            elif scaled.still_ambiguous or scaled.data != model.exact(w, -k, False):
                wrong.append((w, -k))
    print(f"     multiples of 5^-q below 10^17, q -1 down to -27: {tested} tested, {per_power}")
    results.check("every predicted field needs its second pass", not unmarked,
                  f"{len(unmarked)} not needed, first {unmarked[:3]}")
    results.check("predicted fields finish exactly after the second pass", not wrong,
                  f"{len(wrong)} wrong, first {wrong[:3]}")

    # exact binary fractions of 18 and 19 digits are not predicted but must also finish
    tested = 0
    needed = 0
    wrong = []
    for k in range(1, 28):
        power = 5 ** k
        lowest = -(-(10 ** 17) // power)
        highest = (10 ** 19 - 1) // power
        count = min(LONG_MULTIPLES_PER_POWER, highest - lowest + 1)
        for m in {lowest, highest} | {rng.randint(lowest, highest) for _ in range(count)}:
            w = m * power
            scaled = model.fast_path(w, -k, False, entries)
            tested += 1
            needed += scaled.second_pass_needed
            if model.predicted(w, -k, len(str(w))) or scaled.still_ambiguous \
                    or scaled.data != model.exact(w, -k, False):
                wrong.append((w, -k))
    print(f"     exact fractions of 18 and 19 digits: {tested} tested, {needed} needed a second pass")
    results.check("18 and 19 digit exact fractions are unpredicted and finish exactly", not wrong,
                  f"{len(wrong)} wrong, first {wrong[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--self-test", action="store_true", help="flip one table bit; the checks must fail")
    arguments = parser.parse_args()

    start = time.time()
    results = Results()
    slots = model.slot_chars()
    entries = model.table()
    print(f"     SLOT_CHARS {slots}")
    if arguments.self_test:
        hi, lo = entries[-1 - model.SMALLEST_POWER]
        entries[-1 - model.SMALLEST_POWER] = (hi ^ 1 << 20, lo)
        print("     self test: bit 84 of the entry for q = -1 flipped")

    check_table(results, entries)
    check_grammar(results, slots, entries)
    check_random(results, slots, entries)
    decoded = check_sets(results, slots, entries)
    check_set_contents(results, slots, decoded)
    check_prediction(results, entries)

    print(f"     {time.time() - start:.1f} s")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())

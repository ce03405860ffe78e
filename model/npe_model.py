#!/usr/bin/env python3
"""Reference model of the parser slice: field text to binary64, power table and queue entries."""

import argparse
import functools
import re
import struct
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE_FILE = ROOT / "rtl" / "npe_pkg.sv"

# table range
SMALLEST_POWER = -342
LARGEST_POWER = 308
TABLE_ENTRIES = LARGEST_POWER - SMALLEST_POWER + 1

# result status
STATUS_VALUE = 0
STATUS_ESCALATED = 1
STATUS_MALFORMED = 2
STATUS_UNFINISHED = 3

# escalation reasons
REASON_NONE = 0
REASON_DIGITS = 1
REASON_EXPONENT = 2
REASON_AMBIGUOUS = 3
REASON_DEADLINE = 4

# field kinds, numbered as field_kind_t
KIND_CODES = {
    "scaled": 0,
    "zero": 1,
    "infinity": 2,
    "malformed": 3,
    "escalated": 4,
    "unfinished": 5,
}

# binary64
MASK64 = (1 << 64) - 1
SIGN_BIT = 1 << 63
INFINITY_BITS = 0x7FF << 52
MANTISSA_BITS = 52

# fast path limits
MOST_DIGITS = 19
MOST_EXPONENT_DIGITS = 3
AMBIGUOUS_MASK = 0x1FF
HALFWAY_POWERS = range(-4, 24)
UNAMBIGUOUS_POWERS = range(-27, 56)
PREDICTED_POWERS = range(-27, 0)
PREDICTED_DIGITS = 17

# digit entry character codes
CHARACTER_CODES = {ord(str(digit)): digit for digit in range(10)}
CHARACTER_CODES.update({ord("."): 0xA, ord("e"): 0xB, ord("E"): 0xB, ord("+"): 0xC, ord("-"): 0xD})
CODE_EMPTY = 0xF


@functools.lru_cache(maxsize=None)
def slot_chars(path=PACKAGE_FILE):
    path = Path(path)
    if not path.is_file():
        raise RuntimeError(f"cannot read SLOT_CHARS: {path} does not exist")
    match = re.search(r"parameter\s+int\s+SLOT_CHARS\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise RuntimeError(f"cannot read SLOT_CHARS: no 'parameter int SLOT_CHARS = N;' in {path}")
    return int(match.group(1))


# power table

def table_entry(q):
    if q >= 0:
        power = 5 ** q
        shift = 128 - power.bit_length()
        value = power << shift if shift >= 0 else power >> -shift
    else:
        power = 5 ** -q
        z = (power - 1).bit_length()
        b = z + 127 if q >= -27 else 2 * z + 128
        value = (1 << b) // power + 1
        while value >= 1 << 128:
            value >>= 1
    return value >> 64, value & MASK64


@functools.lru_cache(maxsize=None)
def _table():
    return tuple(table_entry(q) for q in range(SMALLEST_POWER, LARGEST_POWER + 1))


def table():
    """651 entries (hi, lo), index q + 342."""
    return list(_table())


# exact rounding

def exact(w, q, sign):
    """Correctly rounded binary64 bits of (-1)^sign * w * 10^q."""
    sign_bits = SIGN_BIT if sign else 0
    if w == 0:
        return sign_bits
    if q >= 0:
        numerator, denominator = w * 10 ** q, 1
    else:
        numerator, denominator = w, 10 ** -q

    def scaled(exponent):
        if exponent >= 0:
            return numerator, denominator << exponent
        return numerator << -exponent, denominator

    # exponent with 2^52 <= value / 2^exponent < 2^53, clamped at the subnormal scale
    exponent = numerator.bit_length() - denominator.bit_length() - 53
    top, bottom = scaled(exponent)
    if top >= bottom << 53:
        exponent += 1
    exponent = max(exponent, -1074)
    top, bottom = scaled(exponent)

    # round to nearest even
    mantissa, remainder = divmod(top, bottom)
    if 2 * remainder > bottom or (2 * remainder == bottom and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 53:
        mantissa >>= 1
        exponent += 1

    # pack
    if mantissa < 1 << MANTISSA_BITS:
        return sign_bits | mantissa
    biased = exponent + 1075
    if biased >= 2047:
        return sign_bits | INFINITY_BITS
    return sign_bits | biased << MANTISSA_BITS | (mantissa - (1 << MANTISSA_BITS))


# fast path

@dataclass
class FastPath:
    data: int
    second_pass_needed: bool
    still_ambiguous: bool
    leading_zeros: int
    high: int
    low: int


def fast_path(w, q, sign, entries=None):
    """Eisel-Lemire scaling of w * 10^q for 1 <= w < 2^64 and -342 <= q <= 308."""
    if entries is None:
        entries = _table()
    sign_bits = SIGN_BIT if sign else 0
    hi, lo = entries[q - SMALLEST_POWER]

    # first product
    lz = 64 - w.bit_length()
    wn = w << lz
    product = wn * hi
    high = product >> 64
    low = product & MASK64

    # second product
    second_pass_needed = (high & AMBIGUOUS_MASK) == AMBIGUOUS_MASK and lo != 0
    still_ambiguous = False
    if second_pass_needed:
        extra = (wn * lo) >> 64
        low = (low + extra) & MASK64
        if extra > low:
            high += 1
        still_ambiguous = ((high & AMBIGUOUS_MASK) == AMBIGUOUS_MASK and low == MASK64
                           and q not in UNAMBIGUOUS_POWERS)
    if still_ambiguous:
        return FastPath(0, second_pass_needed, True, lz, high, low)

    upperbit = high >> 63
    shift = upperbit + 9
    mantissa = high >> shift
    power2 = ((217706 * q) >> 16) + 63 + upperbit - lz + 1023

    # subnormal or underflow
    if power2 <= 0:
        if 1 - power2 >= 64:
            return FastPath(sign_bits, second_pass_needed, False, lz, high, low)
        mantissa >>= 1 - power2
        mantissa += mantissa & 1
        mantissa >>= 1
        power2 = 0 if mantissa < 1 << MANTISSA_BITS else 1
        data = sign_bits | power2 << MANTISSA_BITS | (mantissa & ((1 << MANTISSA_BITS) - 1))
        return FastPath(data, second_pass_needed, False, lz, high, low)

    # exact halfway, ties to even
    if low <= 1 and q in HALFWAY_POWERS and (mantissa & 3) == 1 and (mantissa << shift) == high:
        mantissa &= ~1

    # round and pack
    mantissa += mantissa & 1
    mantissa >>= 1
    if mantissa >= 1 << 53:
        mantissa = 1 << MANTISSA_BITS
        power2 += 1
    mantissa &= ~(1 << MANTISSA_BITS)
    if power2 >= 2047:
        data = sign_bits | INFINITY_BITS
    else:
        data = sign_bits | power2 << MANTISSA_BITS | mantissa
    return FastPath(data, second_pass_needed, False, lz, high, low)


def predicted(w, q, count):
    """Second pass marked ahead of the multiplier (exact binary fractions)."""
    return 1 <= count <= PREDICTED_DIGITS and w != 0 and q in PREDICTED_POWERS and w % 5 ** -q == 0


# field parse

FIELD_PATTERN = re.compile(rb"([+-]?)([0-9]*)(?:\.([0-9]*))?(?:[eE]([+-]?)([0-9]+))?")


@dataclass
class Field:
    text: bytes
    kind: str
    status: int
    data: int = 0
    reason: int = REASON_NONE
    sign: bool = False
    count: int = 0
    exponent_digits: int = 0
    w: int = 0
    q: int = 0
    second_pass_needed: bool = False
    predicted: bool = False
    still_ambiguous: bool = False

    @property
    def kind_code(self):
        return KIND_CODES[self.kind]

    @property
    def length(self):
        return len(self.text)


def parse(text, slots=None, entries=None):
    """Classify one field's text as the slice does, assuming a queue entry is free."""
    if slots is None:
        slots = slot_chars()
    if isinstance(text, str):
        text = text.encode("latin-1")
    text = bytes(text)

    if len(text) > slots:
        return Field(text, "unfinished", STATUS_UNFINISHED)

    match = FIELD_PATTERN.fullmatch(text)
    if match is None or not (match.group(2) or match.group(3)):
        return Field(text, "malformed", STATUS_MALFORMED)

    # digits and exponent
    sign = match.group(1) == b"-"
    fraction = match.group(3) or b""
    digits = (match.group(2) + fraction).lstrip(b"0")
    count = len(digits)
    exponent_text = match.group(5) or b""
    exponent_digits = len(exponent_text.lstrip(b"0"))
    exponent = int(exponent_text) if exponent_text else 0
    if match.group(4) == b"-":
        exponent = -exponent

    field = Field(text, "scaled", STATUS_VALUE, sign=sign, count=count, exponent_digits=exponent_digits)

    if count == 0:
        field.kind = "zero"
        field.data = SIGN_BIT if sign else 0
        return field

    # text escalations
    if count > MOST_DIGITS or exponent_digits > MOST_EXPONENT_DIGITS:
        field.kind = "escalated"
        field.status = STATUS_ESCALATED
        field.reason = REASON_DIGITS if count > MOST_DIGITS else REASON_EXPONENT
        return field

    field.w = int(digits)
    field.q = exponent - len(fraction)

    # out of table range
    if field.q < SMALLEST_POWER:
        field.kind = "zero"
        field.data = SIGN_BIT if sign else 0
        return field
    if field.q > LARGEST_POWER:
        field.kind = "infinity"
        field.data = (SIGN_BIT if sign else 0) | INFINITY_BITS
        return field

    scaled = fast_path(field.w, field.q, sign, entries)
    field.second_pass_needed = scaled.second_pass_needed
    field.predicted = predicted(field.w, field.q, count)
    field.still_ambiguous = scaled.still_ambiguous
    if scaled.still_ambiguous:
        field.status = STATUS_ESCALATED
        field.reason = REASON_AMBIGUOUS
    else:
        field.data = scaled.data
    return field


# exception queue entries

def queue_entry(reason, sign, tag, text=None, w=0, q=0, slots=None):
    """256-bit entry: digit entry for reasons 1 and 2, value entry for reasons 3 and 4."""
    if reason not in (REASON_DIGITS, REASON_EXPONENT, REASON_AMBIGUOUS, REASON_DEADLINE):
        raise ValueError(f"no queue entry for reason {reason}")
    entry = reason << 253 | int(bool(sign)) << 252 | (tag & 0xFFFF) << 236

    if reason in (REASON_AMBIGUOUS, REASON_DEADLINE):
        if not 0 <= w <= MASK64 or not -1024 <= q <= 1023:
            raise ValueError(f"w {w} or q {q} does not fit a value entry")
        return entry | (q & 0x7FF) << 64 | w

    if slots is None:
        slots = slot_chars()
    if isinstance(text, str):
        text = text.encode("latin-1")
    if text is None or len(text) > slots:
        raise ValueError("a digit entry needs text of at most SLOT_CHARS characters")
    entry |= len(text) << 230
    for i in range(slots):
        if i < len(text):
            code = CHARACTER_CODES.get(text[i])
            if code is None:
                raise ValueError(f"character {text[i]:#04x} has no code")
        else:
            code = CODE_EMPTY
        entry |= code << (4 * i)
    return entry


def field_entry(field, tag, slots=None):
    """Entry that an escalated field writes, or None."""
    if field.status != STATUS_ESCALATED:
        return None
    if field.reason in (REASON_DIGITS, REASON_EXPONENT):
        return queue_entry(field.reason, field.sign, tag, text=field.text, slots=slots)
    return queue_entry(field.reason, field.sign, tag, w=field.w, q=field.q)


def float_bits(text):
    """binary64 bits by the host's own conversion, for cross-checks."""
    return struct.unpack("<Q", struct.pack("<d", float(text)))[0]


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Parse fields with the reference model.")
    parser.add_argument("texts", nargs="*", help="field text")
    parser.add_argument("--slot-chars", type=int, help="slot size (default from rtl/npe_pkg.sv)")
    parser.add_argument("--table", action="store_true", help="print the power table")
    parser.add_argument("--tag", type=lambda value: int(value, 0), default=0, help="tag for queue entries")
    arguments = parser.parse_args(argv)
    slots = arguments.slot_chars or slot_chars()

    if arguments.table:
        for index, (hi, lo) in enumerate(_table()):
            print(f"{index + SMALLEST_POWER:5d} {hi:016x} {lo:016x}")

    for text in arguments.texts:
        field = parse(text.encode("latin-1"), slots)
        print(f"{text!r}: kind {field.kind} ({field.kind_code}), status {field.status}, data {field.data:016x}, reason {field.reason}")
        print(f"  count {field.count}, w {field.w}, q {field.q}, second pass {int(field.second_pass_needed)}, "
              f"predicted {int(field.predicted)}, still ambiguous {int(field.still_ambiguous)}")
        if field.kind == "scaled":
            print(f"  exact {exact(field.w, field.q, field.sign):016x}")
        entry = field_entry(field, arguments.tag, slots)
        if entry is not None:
            print(f"  queue entry {entry:064x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pdu_model as model
from pdu_model import Outcome

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = {
    "A": os.path.join(ROOT, "tests", "cases", "ops.hex"),
    "B": os.path.join(ROOT, "tests", "cases", "ops_revb.hex"),
}

passed = 0
failed = 0


def check(label, condition):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL %s" % label)


def packed(text):
    return int(text, 16)


def expect(label, opcode, a, b, expected, **options):
    got = model.execute(opcode, a, b, **options)
    check("%s: got %s, expected %s" % (label, format_outcome(got), format_outcome(expected)), got == expected)


def format_outcome(outcome):
    return "(%x, cc %d, status %d, write %d)" % outcome


def written(text, cc, status=0):
    return Outcome(packed(text), cc, status, 1)


def refused(status, cc=0):
    return Outcome(0, cc, status, 0)


NINES = "9" * 31
HALF = "5" + "0" * 30
TOP = "1" + "0" * 30

# add and subtract
expect("add carries", model.ADD, 0x123C, 0x877C, written("1000C", 2))
expect("subtract goes negative", model.SUB, 0x5C, 0x7C, written("2D", 1))
expect("any plus code", model.ADD, 0x12A, 0x3F, written("15C", 2))
expect("minus code B", model.ADD, 0x12B, 0x2C, written("10D", 1))
expect("zero takes sign of a, minus", model.ADD, 0x5D, 0x5C, written("0D", 0))
expect("zero takes sign of a, plus", model.ADD, 0x5C, 0x5D, written("0C", 0))
expect("minus zeros", model.SUB, 0x0B, 0x0D, written("0D", 0))
expect("overflow to minus zero digits", model.ADD, packed(HALF + "D"), packed(HALF + "D"), written("0D", 3, 3))
expect("all nines plus one", model.ADD, packed(NINES + "C"), 0x1C, written("0C", 3, 3))
expect("subtract overflow", model.SUB, packed(NINES + "C"), 0x2D, written("1C", 3, 3))

# multiply
expect("signs differ", model.MUL, 0x12C, 0x3D, written("36D", 1))
expect("zero product takes sign of a", model.MUL, 0x3D, 0x0C, written("0D", 0))
expect("zero product, plus a", model.MUL, 0x3C, 0x0D, written("0C", 0))
expect("overflow truncates to zero digits", model.MUL, packed(TOP + "C"), 0x10C, written("0C", 3, 3))
expect("high half of overflow", model.MULH, packed(TOP + "C"), 0x10C, written("1C", 2))
expect("high half zero takes sign of a", model.MULH, 0x2D, 0x3C, written("0D", 0))
expect("nines squared, low", model.MUL, packed(NINES + "C"), packed(NINES + "D"), written("1D", 3, 3))
expect("nines squared, high", model.MULH, packed(NINES + "C"), packed(NINES + "D"), written("9" * 30 + "8D", 1))

# divide and remainder
expect("quotient truncates", model.DIV, 0x7D, 0x2C, written("3D", 1))
expect("remainder takes sign of a", model.REM, 0x7D, 0x2C, written("1D", 1))
expect("plus dividend", model.DIV, 0x7C, 0x2D, written("3D", 1))
expect("plus remainder", model.REM, 0x7C, 0x2D, written("1C", 2))
expect("zero divisor", model.DIV, 0x7C, 0x0D, refused(2))
expect("zero divisor, remainder", model.REM, 0x7C, 0x0C, refused(2))
expect("high half", model.DIV, 0x0C, 0x2C, written(HALF + "C", 2), c=0x1C, use_c=True)
expect("exact zero remainder", model.REM, 0x0C, 0x2C, written("0C", 0), c=0x1C, use_c=True)
expect("quotient too long", model.DIV, 0x0C, 0x2C, refused(2), c=0x2C, use_c=True)
expect("quotient all nines", model.DIV, packed(NINES + "C"), 0x7C, written(NINES + "C", 2), c=0x6C, use_c=True)
expect("remainder of all nines", model.REM, packed(NINES + "C"), 0x7C, written("6C", 2), c=0x6C, use_c=True)
expect("c not read without use_c", model.DIV, 0x8C, 0x2C, written("4C", 2), c=(1 << 128) - 1)

# products divided back: MUL carries the product's sign even with zero digits
product_high = model.execute(model.MULH, packed(TOP + "C"), 0x10D)
product_low = model.execute(model.MUL, packed(TOP + "C"), 0x10D)
check("1e30 x -10, high half -1", product_high == written("1D", 1))
check("1e30 x -10, low half -0 with overflow", product_low == written("0D", 3, 3))
expect("1e30 x -10 divided back by +10", model.DIV, product_low.result, 0x10C, written(TOP + "D", 1),
       c=product_high.result, use_c=True)
product_high = model.execute(model.MULH, 0x2D, 0x3D)
product_low = model.execute(model.MUL, 0x2D, 0x3D)
check("-2 x -3, high half -0", product_high == written("0D", 0))
check("-2 x -3, low half +6", product_low == written("6C", 2))
expect("-2 x -3 divided back by +3", model.DIV, product_low.result, 0x3C, written("2C", 2),
       c=product_high.result, use_c=True)

# shift and round
expect("left shift", model.SRP, 0x123C, 0, written("12300C", 2), shift=2)
expect("round up", model.SRP, 0x125C, 0, written("13C", 2), shift=-1, round_digit=5)
expect("round down", model.SRP, 0x124C, 0, written("12C", 2), shift=-1, round_digit=5)
expect("rounds to zero", model.SRP, 0x4D, 0, written("0D", 0), shift=-1, round_digit=5)
expect("round digit above nine", model.SRP, 0x1C, 0, written("1C", 2), shift=-32, round_digit=10)
expect("left shift overflow", model.SRP, packed(HALF + "C"), 0, written("0C", 3, 3), shift=1)
expect("no shift normalizes sign", model.SRP, 0x7A, 0, written("7C", 2), shift=0)
expect("field 0x3f is minus one", model.SRP, 0x15C, 0, written("2C", 2), shift=0x3F, round_digit=5)
expect("b not read", model.SRP, 0x15C, 0xAA, written("15C", 2))

# compare
expect("plus and minus zero equal", model.CMP, 0x0C, 0x0D, Outcome(0, 0, 0, 0))
expect("a low", model.CMP, 0x1D, 0x1C, Outcome(0, 1, 0, 0))
expect("a high", model.CMP, 0x2C, 0x1C, Outcome(0, 2, 0, 0))
expect("both minus", model.CMP, 0x2D, 0x1D, Outcome(0, 1, 0, 0))

# exceptions
expect("digit above nine in a", model.ADD, 0xAC, 0x1C, refused(1))
expect("sign below A in b", model.ADD, 0x1C, 0x19, refused(1))
expect("invalid c with use_c", model.DIV, 0x1C, 0x1C, refused(1), c=0x1A0C, use_c=True)
expect("data before divide exception", model.DIV, 0x1F0C, 0x0C, refused(1))
expect("reserved opcode", 9, 0x1C, 0x1C, refused(4))
expect("reserved opcode ignores bad operands", 15, 0xFF, 0xFF, refused(4))
expect("store checks nothing", model.STORE, 0xFFFF, 0xFF, Outcome(0, 0, 0, 0))

# revision B
expect("B: zero sum is plus", model.ADD, 0x5D, 0x5C, written("0C", 0), revision="B")
expect("B: minus zeros give plus", model.SUB, 0x0B, 0x0D, written("0C", 0), revision="B")
expect("B: equal minus operands", model.SUB, 0x7D, 0x7B, written("0C", 0), revision="B")
expect("B: nonzero sum keeps its sign", model.ADD, 0x7D, 0x3C, written("4D", 1), revision="B")
expect("B: overflow to zero digits keeps the exact sign", model.ADD, packed(HALF + "D"), packed(HALF + "D"),
       written("0D", 3, 3), revision="B")
expect("B: zero product keeps sign of a", model.MUL, 0x3D, 0x0C, written("0D", 0), revision="B")
expect("B: zero remainder keeps sign of a", model.REM, 0x6D, 0x3C, written("0D", 0), revision="B")
expect("B: shift to zero keeps sign of a", model.SRP, 0x4D, 0, written("0D", 0), revision="B", shift=-1,
       round_digit=5)
expect("B: divide with bit 1 clear", model.DIV, 0x7C, 0x2C, written("3C", 2), revision="B")
expect("B: divide to millicode", model.DIV, 0x7C, 0x2C, refused(5), revision="B", control=2)
expect("B: remainder to millicode", model.REM, 0x7C, 0x2C, refused(5), revision="B", control=3)
expect("B: zero divisor to millicode", model.DIV, 0x7C, 0x0C, refused(5), revision="B", control=2)
expect("B: long quotient to millicode", model.DIV, 0x0C, 0x2C, refused(5), revision="B", control=2, c=0x2C,
       use_c=True)
expect("B: data exception first", model.REM, 0x79, 0x2C, refused(1), revision="B", control=2)
expect("B: bit 0 alone keeps the divider", model.DIV, 0x7C, 0x2C, written("3C", 2), revision="B", control=1)
expect("B: multiply ignores bit 1", model.MUL, 0x7C, 0x2C, written("14C", 2), revision="B", control=2)
expect("A: control bit 1 reserved", model.DIV, 0x7C, 0x2C, written("3C", 2), control=2)
expect("A: zero sum still takes sign of a", model.SUB, 0x7D, 0x7B, written("0D", 0))

# a wrong expectation must be caught
right = model.execute(model.ADD, 0x123C, 0x877C)
check("wrong value caught", right != written("1001C", 2))
check("wrong sign caught", right != written("1000D", 2))


# generated vectors
def fields(word):
    layout = (("op", 8), ("use_c", 8), ("shift", 8), ("round", 8), ("a", 128), ("b", 128), ("c", 128),
              ("result", 128), ("cc", 8), ("status", 8), ("write", 8))
    values = {}
    position = 568
    for name, width in layout:
        position -= width
        values[name] = (word >> position) & ((1 << width) - 1)
    return values


def vector_matches(line, revision):
    values = fields(int(line, 16))
    outcome = model.execute(values["op"], values["a"], values["b"], values["c"], values["use_c"],
                            values["shift"], values["round"], revision=revision)
    result = outcome.result if outcome.write else 0
    return (len(line) == 142 and values["result"] == result and values["cc"] == outcome.cc
            and values["status"] == outcome.status and values["write"] == outcome.write)


def zero_sum(line):
    values = fields(int(line, 16))
    return values["op"] in (model.ADD, model.SUB) and values["write"] and values["status"] == 0 and \
        values["result"] >> 4 == 0


vectors = {}
for revision, path in sorted(CASES.items()):
    name = os.path.relpath(path, ROOT)
    if not os.path.exists(path):
        check("vector file %s exists" % name, False)
        continue
    with open(path) as handle:
        text = handle.read().splitlines()
    header = [line for line in text if line.startswith("//")]
    if revision == "A":
        check("%s has no header line" % name, not header)
    else:
        check("%s names its generator" % name, len(header) == 1 and "gen_cases.py --revision %s" % revision in text[0])
    lines = [line for line in text if line and not line.startswith("//")]
    vectors[revision] = lines
    check("%s vector count %d" % (name, len(lines)), len(lines) >= 3000)
    bad = [number for number, line in enumerate(lines, 1) if not vector_matches(line, revision)]
    check("%s agrees with revision %s of the model (first bad line %s)" % (name, revision, bad[:1] or "none"),
          not bad)
    written_line = next(line for line in lines if fields(int(line, 16))["write"] == 1)
    corrupted = "%0142x" % (int(written_line, 16) ^ (1 << 24))
    check("%s: corrupted vector caught" % name, not vector_matches(corrupted, revision))

# the two files hold the same operations and differ only in the sign of exact zero sums
if len(vectors) == 2:
    pairs = list(zip(vectors["A"], vectors["B"]))
    check("both files hold the same operations", len(vectors["A"]) == len(vectors["B"]) and
          all(a_line[:-38] == b_line[:-38] for a_line, b_line in pairs))
    differing = [(a_line, b_line) for a_line, b_line in pairs if a_line != b_line]
    check("only exact zero sums differ", all(zero_sum(a_line) and zero_sum(b_line) and
                                             int(a_line, 16) ^ int(b_line, 16) == 1 << 24
                                             for a_line, b_line in differing))
    check("revision A's minus zero sums present (%d)" % len(differing), len(differing) >= 20)
    check("a revision A vector fails against revision B", not all(vector_matches(a_line, "B")
                                                                  for a_line, _ in differing))

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)

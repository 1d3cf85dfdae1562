import argparse
import os
import random

import pdu_model as model

CASE_COUNT = 3000
SEED = 31

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUTS = {"A": "ops.hex", "B": "ops_revb.hex"}

parser = argparse.ArgumentParser()
parser.add_argument("--revision", choices=sorted(OUTPUTS), default="A")
arguments = parser.parse_args()
OUTPUT = os.path.join(ROOT, "tests", "cases", OUTPUTS[arguments.revision])

NINES = model.DIGIT_LIMIT - 1
HALF = 5 * 10 ** 30
PLUS_CODES = (0xA, 0xC, 0xE, 0xF)
SIGN_CODES = (0xA, 0xB, 0xC, 0xD, 0xE, 0xF)
ARITHMETIC = (model.ADD, model.SUB, model.MUL, model.MULH, model.DIV, model.REM, model.SRP, model.CMP)

random_source = random.Random(SEED)


def register(value, sign=model.SIGN_PLUS):
    return (model.encode(value, False) & ~0xF) | sign


def plus(value):
    return register(value, model.SIGN_PLUS)


def minus(value):
    return register(value, model.SIGN_MINUS)


def random_magnitude(max_digits=model.DIGITS):
    count = random_source.randint(0, max_digits)
    if count == 0:
        return 0
    return random_source.randrange(10 ** (count - 1), 10 ** count)


def random_register(max_digits=model.DIGITS):
    return register(random_magnitude(max_digits), random_source.choice(SIGN_CODES))


def with_bad_digit(value):
    position = random_source.randrange(model.DIGITS)
    nibble = random_source.randint(0xA, 0xF)
    mask = 0xF << (4 + 4 * position)
    return (value & ~mask) | (nibble << (4 + 4 * position))


def with_bad_sign(value):
    return (value & ~0xF) | random_source.randint(0x0, 0x9)


def pack(opcode, a, b, c, use_c, shift, round_digit, outcome):
    result = outcome.result if outcome.write else 0
    fields = (
        (opcode, 8), (int(use_c), 8), (shift & 0x3F, 8), (round_digit & 0xF, 8),
        (a, 128), (b, 128), (c, 128), (result, 128),
        (outcome.cc, 8), (outcome.status, 8), (outcome.write, 8),
    )
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return "%0142x" % word


cases = []


def add_case(opcode, a, b=0, c=0, use_c=False, shift=0, round_digit=0):
    outcome = model.execute(opcode, a, b, c, use_c, shift, round_digit, revision=arguments.revision)
    cases.append(pack(opcode, a, b, c, use_c, shift, round_digit, outcome))


# operand corners
corners = [plus(0), minus(0), register(0, 0xA), register(0, 0xB), register(0, 0xE), register(0, 0xF),
           plus(1), minus(1), plus(NINES), minus(NINES), plus(HALF), minus(HALF),
           plus(10 ** 30), minus(123456789)]
for opcode in (model.ADD, model.SUB, model.MUL, model.MULH, model.CMP):
    for a in corners:
        for b in corners:
            add_case(opcode, a, b)

# equal magnitudes and every sign code
for opcode in (model.ADD, model.SUB, model.CMP, model.MUL, model.DIV, model.REM):
    for a_sign in SIGN_CODES:
        for b_sign in SIGN_CODES:
            value = random_magnitude()
            add_case(opcode, register(value, a_sign), register(value or 1, b_sign))

# overflow, including results that truncate to zero digits
for a, b in ((plus(HALF), plus(HALF)), (minus(HALF), minus(HALF)), (plus(NINES), plus(1)),
             (minus(NINES), minus(1)), (plus(NINES), plus(NINES)), (minus(NINES), minus(NINES))):
    add_case(model.ADD, a, b)
    add_case(model.SUB, a, b ^ 0x1)
for a, b in ((plus(10 ** 30), plus(10)), (minus(10 ** 30), plus(10)), (plus(NINES), minus(NINES)),
             (plus(2 * 10 ** 15), plus(5 * 10 ** 15)), (minus(10 ** 16), minus(10 ** 15))):
    add_case(model.MUL, a, b)
    add_case(model.MULH, a, b)

# every shift count and rounding digit
shift_sources = [plus(NINES), minus(NINES), plus(1), minus(HALF), plus(0), minus(0),
                 random_register(), random_register()]
for count in range(-32, 32):
    for a in shift_sources:
        add_case(model.SRP, a, shift=count, round_digit=5)
    add_case(model.SRP, random_register(), shift=count, round_digit=random_source.randint(0, 15))
for round_digit in range(16):
    for last_out in range(10):
        value = random_magnitude(30) * 10 + last_out
        sign = random_source.choice(SIGN_CODES)
        places = random_source.randint(1, 31)
        add_case(model.SRP, register(value * 10 ** (places - 1) % model.DIGIT_LIMIT, sign),
                 shift=-places, round_digit=round_digit)
for round_digit in (0, 9, 10, 15):
    add_case(model.SRP, plus(NINES), shift=-32, round_digit=round_digit)
    add_case(model.SRP, minus(NINES), shift=-31, round_digit=round_digit)

# divide exceptions, all-nines quotients, high dividend digits
for opcode in (model.DIV, model.REM):
    for b in (plus(0), minus(0), register(0, 0xA), register(0, 0xF)):
        add_case(opcode, random_register(), b)
        add_case(opcode, random_register(), b, random_register(), True)
    for divisor in (1, 7, 10 ** 15 + 3, NINES):
        b = plus(divisor)
        add_case(opcode, random_register(), b, plus(divisor), True)
        add_case(opcode, random_register(), minus(divisor), minus(divisor + 1 if divisor < NINES else divisor), True)
        add_case(opcode, plus(NINES), b, plus(divisor - 1), True)
        add_case(opcode, minus(NINES), minus(divisor), minus(divisor - 1), True)
        add_case(opcode, plus(NINES), b, random_register(), False)
    for a_sign in SIGN_CODES:
        for b_sign in (0xC, 0xD):
            add_case(opcode, register(7, a_sign), register(2, b_sign))
            add_case(opcode, register(0, a_sign), register(3, b_sign))
            add_case(opcode, register(6, a_sign), register(3, b_sign))
    for _ in range(40):
        b = random_register()
        c = register(random_magnitude(), random_source.choice(SIGN_CODES))
        add_case(opcode, random_register(), b, c, True)
        add_case(opcode, random_register(), b, c, False)

# invalid digits and signs in each operand, read or not
for opcode in range(model.STORE + 1):
    for use_c in (False, True):
        for operand in range(3):
            for corrupt in (with_bad_digit, with_bad_sign):
                values = [random_register(), random_register(), random_register()]
                if opcode in (model.DIV, model.REM):
                    values[1] = plus(random_magnitude() or 1)
                    values[2] = plus(0)
                values[operand] = corrupt(values[operand])
                add_case(opcode, values[0], values[1], values[2], use_c,
                         random_source.randint(-32, 31), random_source.randint(0, 15))
for opcode in (model.DIV, model.REM):
    add_case(opcode, with_bad_digit(plus(5)), plus(0))
    add_case(opcode, plus(5), with_bad_sign(plus(0)))

# store moves any value
for _ in range(20):
    add_case(model.STORE, random_source.getrandbits(128), random_source.getrandbits(128))

# reserved opcodes
for opcode in range(model.STORE + 1, 16):
    for _ in range(4):
        add_case(opcode, random_register(), random_register(), random_register(),
                 random_source.random() < 0.5, random_source.randint(-32, 31), random_source.randint(0, 15))

# random fill
while len(cases) < CASE_COUNT:
    opcode = random_source.choice(ARITHMETIC + (model.STORE,))
    a = random_register()
    b = random_register()
    c = random_register()
    if random_source.random() < 0.03:
        a = with_bad_digit(a)
    if opcode in (model.DIV, model.REM) and random_source.random() < 0.7:
        c = register(random_magnitude(model.DIGITS) % max(model.magnitude(b), 1), c & 0xF)
    add_case(opcode, a, b, c, random_source.random() < 0.5,
             random_source.randint(-32, 31), random_source.randint(0, 15))

if len(cases) > CASE_COUNT:
    raise SystemExit("%d directed cases exceed %d" % (len(cases), CASE_COUNT))

# ops.hex predates the header line and is kept byte for byte as revision A's bench reads it
with open(OUTPUT, "w") as handle:
    if arguments.revision != "A":
        handle.write("// generated by model/gen_cases.py --revision %s from model/pdu_model.py, do not edit\n"
                     % arguments.revision)
    handle.write("\n".join(cases) + "\n")
print("%d cases written to %s" % (len(cases), os.path.relpath(OUTPUT, ROOT)))

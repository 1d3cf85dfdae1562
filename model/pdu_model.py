from collections import namedtuple

DIGITS = 31
DIGIT_LIMIT = 10 ** DIGITS

ADD = 0
SUB = 1
MUL = 2
MULH = 3
DIV = 4
REM = 5
SRP = 6
CMP = 7
STORE = 8

STATUS_NONE = 0
STATUS_DATA = 1
STATUS_DIVIDE = 2
STATUS_OVERFLOW = 3
STATUS_OPERATION = 4
STATUS_MILLICODE = 5

CC_ZERO = 0
CC_LOW = 1
CC_HIGH = 2
CC_OVERFLOW = 3

SIGN_PLUS = 0xC
SIGN_MINUS = 0xD
MINUS_CODES = (0xB, 0xD)

CONTROL_DIVIDE_MILLICODE = 1 << 1

Outcome = namedtuple("Outcome", "result cc status write")


def digit(register, position):
    return (register >> (4 + 4 * position)) & 0xF


def sign_code(register):
    return register & 0xF


def is_valid(register):
    if sign_code(register) < 0xA:
        return False
    return all(digit(register, position) <= 9 for position in range(DIGITS))


def is_minus(register):
    return sign_code(register) in MINUS_CODES


def magnitude(register):
    value = 0
    for position in reversed(range(DIGITS)):
        value = value * 10 + digit(register, position)
    return value


def encode(value, minus):
    if not 0 <= value < DIGIT_LIMIT:
        raise ValueError("magnitude out of range: %d" % value)
    digits = 0
    for position in range(DIGITS):
        digits |= (value % 10) << (4 * position)
        value //= 10
    return (digits << 4) | (SIGN_MINUS if minus else SIGN_PLUS)


def signed_shift(field):
    field &= 0x3F
    return field - 64 if field & 0x20 else field


def operands_read(opcode, use_c):
    reads_a = opcode <= CMP
    reads_b = opcode in (ADD, SUB, MUL, MULH, DIV, REM, CMP)
    reads_c = opcode in (DIV, REM) and use_c
    return reads_a, reads_b, reads_c


def arithmetic(written, exact_minus, overflow, zero_minus):
    # a zero without overflow takes zero_minus, any other result the exact sign
    minus = zero_minus if written == 0 and not overflow else exact_minus
    if overflow:
        cc = CC_OVERFLOW
        status = STATUS_OVERFLOW
    elif written == 0:
        cc = CC_ZERO
        status = STATUS_NONE
    else:
        cc = CC_LOW if minus else CC_HIGH
        status = STATUS_NONE
    return Outcome(encode(written, minus), cc, status, 1)


def exception(status):
    return Outcome(0, CC_ZERO, status, 0)


def execute(opcode, a, b=0, c=0, use_c=False, shift=0, round_digit=0, revision="A", control=0):
    opcode &= 0xF
    use_c = bool(use_c)
    round_digit &= 0xF

    if opcode > STORE:
        return exception(STATUS_OPERATION)
    if opcode == STORE:
        return Outcome(0, CC_ZERO, STATUS_NONE, 0)

    # data exception
    reads_a, reads_b, reads_c = operands_read(opcode, use_c)
    for reads, register in ((reads_a, a), (reads_b, b), (reads_c, c)):
        if reads and not is_valid(register):
            return exception(STATUS_DATA)

    millicode = revision == "B" and control & CONTROL_DIVIDE_MILLICODE
    if opcode in (DIV, REM) and millicode:
        return exception(STATUS_MILLICODE)

    a_minus = is_minus(a)
    b_minus = is_minus(b)
    a_value = magnitude(a)
    b_value = magnitude(b)

    if opcode in (ADD, SUB):
        b_signed = -b_value if b_minus else b_value
        if opcode == SUB:
            b_signed = -b_signed
        total = (-a_value if a_minus else a_value) + b_signed
        zero_minus = False if revision == "B" else a_minus
        return arithmetic(abs(total) % DIGIT_LIMIT, total < 0, abs(total) >= DIGIT_LIMIT, zero_minus)

    if opcode == MUL:
        product = a_value * b_value
        return arithmetic(product % DIGIT_LIMIT, a_minus != b_minus, product >= DIGIT_LIMIT, a_minus)

    if opcode == MULH:
        product = a_value * b_value
        return arithmetic(product // DIGIT_LIMIT, a_minus != b_minus, False, a_minus)

    if opcode in (DIV, REM):
        high = magnitude(c) if use_c else 0
        if b_value == 0 or high >= b_value:
            return exception(STATUS_DIVIDE)
        quotient, remainder = divmod(high * DIGIT_LIMIT + a_value, b_value)
        if opcode == DIV:
            return arithmetic(quotient, a_minus != b_minus, False, a_minus)
        return arithmetic(remainder, a_minus, False, a_minus)

    if opcode == SRP:
        count = signed_shift(shift)
        if count >= 0:
            shifted = a_value * 10 ** count
            return arithmetic(shifted % DIGIT_LIMIT, a_minus, shifted >= DIGIT_LIMIT, a_minus)
        places = -count
        shifted = a_value // 10 ** places
        last_out = (a_value // 10 ** (places - 1)) % 10
        if last_out + round_digit >= 10:
            shifted += 1
        return arithmetic(shifted, a_minus, False, a_minus)

    # compare, with +0 equal to -0
    a_signed = -a_value if a_minus else a_value
    b_signed = -b_value if b_minus else b_value
    if a_signed == b_signed:
        cc = CC_ZERO
    elif a_signed < b_signed:
        cc = CC_LOW
    else:
        cc = CC_HIGH
    return Outcome(0, cc, STATUS_NONE, 0)

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    lines = handle.read().splitlines()

# the first exact zero sum of a minus operand a gets the minus sign, as revision A gave it
for number, line in enumerate(lines):
    if line.startswith("//"):
        continue
    word = int(line, 16)
    opcode = word >> 560
    result = (word >> 24) & ((1 << 128) - 1)
    write = word & 1
    status = (word >> 8) & 0xFF
    a_sign = (word >> 408) & 0xF
    if opcode in (0, 1) and write and status == 0 and result == 0xC and a_sign in (0xB, 0xD):
        lines[number] = "%0142x" % (word ^ (1 << 24))
        print("vector %d: sign of the zero sum changed to D" % (number - 1))
        break
else:
    raise SystemExit("no exact zero sum of a minus operand in %s" % arguments.source)

with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")

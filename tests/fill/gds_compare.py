# GDS comparison with dates masked
import sys

BGNLIB, BGNSTR = 0x01, 0x05


def records(path):
    data = open(path, "rb").read()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        kind = data[position + 2]
        body = data[position + 4:position + length]
        if kind in (BGNLIB, BGNSTR):
            body = bytes(len(body))
        yield kind, body
        position += length


first, second = sys.argv[1:3]
count = 0
for count, (a, b) in enumerate(zip(records(first), records(second)), 1):
    if a != b:
        sys.exit(f"gds_compare: record {count} differs: {a[0]:#04x} against {b[0]:#04x}")
tail_a = sum(1 for _ in records(first))
tail_b = sum(1 for _ in records(second))
if tail_a != tail_b:
    sys.exit(f"gds_compare: {tail_a} records against {tail_b}")
print(f"gds_compare: {tail_a} records identical apart from dates")

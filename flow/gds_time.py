"""Write a GDS again with every time field zero, so that one layout always gives one file.

A GDS stream carries the time it was written in two kinds of record: the library header
(BGNLIB) and the head of every structure (BGNSTR). Each holds twelve two-byte fields, the time
of last change and of last access. This script sets all of them to zero, in place or into a new
file, and changes no other byte. It walks the stream record by record and stops with an error on
anything it can't read: a record shorter than its header, a record past the end of the file, a
time record of the wrong size, a file without its library header or its end, or bytes other than
the zero padding after the end.

Usage:
    python3 flow/gds_time.py FILE [OUTPUT]   write FILE (or OUTPUT) with zero time fields
    python3 flow/gds_time.py --check FILE    fail unless every time field of FILE is zero
"""

import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
TIME_BYTES = 24  # twelve two-byte integers


def walk(data, patch):
    """Return (libraries, structures, nonzero) after walking the stream; zero the times if patch."""
    position = 0
    size = len(data)
    libraries = structures = nonzero = 0
    ended = False
    while position < size:
        if position + 4 > size:
            raise ValueError(f"record header cut off at byte {position}")
        # Lengths over 0x7fff are read unsigned, as the writer of a long record means them.
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4:
            raise ValueError(f"record of length {length} at byte {position}")
        if position + length > size:
            raise ValueError(f"record at byte {position} runs past the end of the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + TIME_BYTES or data[position + 3] != 0x02:
                raise ValueError(f"time record of {length} bytes at byte {position}")
            field = slice(position + 4, position + 4 + TIME_BYTES)
            if any(data[field]):
                nonzero += 1
                if patch:
                    data[field] = bytes(TIME_BYTES)
            if kind == BGNLIB:
                libraries += 1
            else:
                structures += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no end of library record")
    if any(data[position:]):
        raise ValueError(f"bytes other than padding after the end of library, at byte {position}")
    if libraries != 1:
        raise ValueError(f"{libraries} library headers, where one is expected")
    if structures == 0:
        raise ValueError("no structure")
    return libraries, structures, nonzero


def main(argv):
    if len(argv) == 3 and argv[1] == "--check":
        with open(argv[2], "rb") as stream:
            data = bytearray(stream.read())
        _, structures, nonzero = walk(data, patch=False)
        if nonzero:
            print(f"gds_time: {argv[2]}: {nonzero} of {structures + 1} time records are not zero")
            return 1
        print(f"gds_time: {argv[2]}: all {structures + 1} time records are zero")
        return 0
    if len(argv) not in (2, 3) or argv[1].startswith("-"):
        print("usage: gds_time.py FILE [OUTPUT] | --check FILE", file=sys.stderr)
        return 2
    source = argv[1]
    target = argv[2] if len(argv) == 3 else source
    with open(source, "rb") as stream:
        data = bytearray(stream.read())
    _, structures, nonzero = walk(data, patch=True)
    with open(target, "wb") as stream:
        stream.write(data)
    print(f"gds_time: {target}: {nonzero} of {structures + 1} time records set to zero")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError) as error:
        print(f"gds_time: {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
# usage: bch_pages.py DUMP, the file that the top-level testbench writes with +bch_dump

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model", "bch"))

import bch_model  # noqa: E402


def main():
    if len(sys.argv) != 2:
        print("usage: bch_pages.py DUMP")
        return 2
    sectors = {}
    patterns = []
    with open(sys.argv[1]) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            key = tuple(int(value) for value in fields[1:4])
            if fields[0] == "sector" and len(fields) == 5:
                sectors[key] = bytes.fromhex(fields[4])
            elif fields[0] == "errors":
                patterns.append((key, [int(value) for value in fields[4:]]))
            else:
                print("line %d not understood" % number)
                return 1

    mismatches = 0
    for key, codeword in sorted(sectors.items()):
        if len(codeword) != bch_model.CODEWORD_BYTES:
            print("die %d row %d slot %d: %d bytes" % (key + (len(codeword),)))
            mismatches += 1
            continue
        parity = bch_model.encode(codeword[:bch_model.MESSAGE_BYTES])
        if parity != codeword[bch_model.MESSAGE_BYTES:]:
            mismatches += 1
            if mismatches <= 5:
                print("die %d row %d slot %d: parity %s, model %s" % (key + (codeword[bch_model.MESSAGE_BYTES:].hex(),
                                                                          parity.hex())))

    failures = 0
    bits = 0
    for key, positions in patterns:
        written = sectors.get(key)
        if written is None:
            print("die %d row %d slot %d: error pattern for a slot not written" % key)
            failures += 1
            continue
        damaged = bytearray(written)
        for position in positions:
            damaged[position // 8] ^= 1 << (position % 8)
        corrected, flipped, good = bch_model.decode(bytes(damaged))
        bits += len(positions)
        if not good or corrected != written or len(flipped) != len(positions):
            failures += 1
            print("die %d row %d slot %d: model decode of %d errors gives good %s, %d bits flipped, equal %s"
                  % (key + (len(positions), good, len(flipped), corrected == written)))

    print("bch pages: %d sectors, %d with parity other than the model's, %d error patterns (%d bits), %d not "
          "corrected by the model" % (len(sectors), mismatches, len(patterns), bits, failures))
    return 0 if sectors and patterns and mismatches == 0 and failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

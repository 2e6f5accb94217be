#!/usr/bin/env python3
"""Key bytes a cycle for four columns of equal strings, by window size and take.

Each partition port gives one 16-byte word a cycle while its window has room. Each cycle the gather
takes up to 64 key bytes in key order, at most TAKE bytes from any one column, and runs on into the
next column's segment within the same cycle. Beats, offsets and the packer are left out, so the
figures are upper bounds for the gather's own windows.
"""

import argparse


def key_rate(window, take, segment, rows=200, word=16, beat=64):
    held = [0, 0, 0, 0]
    delivered = [0, 0, 0, 0]
    total = segment * rows
    row = 0
    column = 0
    left = segment
    sent = 0
    cycles = 0
    while row < rows:
        cycles += 1
        room = beat
        while room > 0 and row < rows:
            step = min(room, take, held[column], left)
            if step == 0:
                break
            held[column] -= step
            left -= step
            room -= step
            sent += step
            if left > 0:
                break
            column += 1
            left = segment
            if column == 4:
                column = 0
                row += 1
        for port in range(4):
            if delivered[port] < total and held[port] + word <= window:
                held[port] += word
                delivered[port] += word
    return sent / cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--segment", type=int, default=259, help="encoded segment bytes (256-byte string: 259)")
    args = parser.parse_args()
    windows = [64, 128, 192, 224, 256, 320]
    print("take  " + "  ".join(f"W={w:<4}" for w in windows))
    for take in (20, 32, 48, 64):
        print(f"{take:>4}  " + "  ".join(f"{key_rate(w, take, args.segment):6.1f}" for w in windows))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# gain_figures.py   Clipping and soft values of the strong-packet run
# ==============================================================================

import argparse
import os
import re
import sys

HEADER_VALUES = 300
PACKET_FIELDS = 24
FIELD_START = 0
FIELD_END = 3
FIELD_PAYLOAD = 4
FIELD_DEC_FIRST = 7
FIELD_DEC_COUNT = 8
SECTIONS = ("preamble", "estimation", "header", "payload")
REFERENCES = (
    ("decoder.hex", "model"),
    ("fixed_clipped.hex", "model, no steps"),
    ("fixed_unclipped.hex", "no steps, never clips"),
    ("steps_unclipped.hex", "steps, never clips"),
)


def read_hex(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("//") or not line.strip():
                continue
            rows.append([int(value, 16) for value in line.split()])
    return rows


def block_values(rate):
    return 300 if rate <= 1 else 600 if rate <= 4 else 1200


def soft_values(words, rate):
    """Soft values of a packet's words, without the fill of each block's last word."""
    values = []
    sizes = [HEADER_VALUES, HEADER_VALUES]
    index = 0
    while index < len(words):
        size = sizes.pop(0) if sizes else block_values(rate)
        count = -(-size // 16)
        for word in words[index:index + count]:
            for position in range(16):
                nibble = (word >> (4 * position)) & 0xF
                values.append(nibble - 16 if nibble & 8 else nibble)
        index += count
        values = values[:len(values) - (16 * count - size)] if index <= len(words) else values
    return values


def sign(value):
    return (value > 0) - (value < 0)


def compare(seen, wanted, margin):
    count = min(len(seen), len(wanted))
    flipped = sum(1 for a, b in zip(seen, wanted) if sign(a) != sign(b))
    far = sum(1 for a, b in zip(seen, wanted) if abs(a - b) > margin)
    exact = sum(1 for a, b in zip(seen, wanted) if a == b)
    return count, exact, flipped, far


def main():
    parser = argparse.ArgumentParser(description="Clipping and soft values of a bench log against the model.")
    parser.add_argument("log")
    parser.add_argument("case")
    parser.add_argument("--margin", type=int, default=2)
    parser.add_argument("--expect", choices=("pass", "fail", "settled"), required=True)
    args = parser.parse_args()

    with open(args.log) as handle:
        text = handle.read()
    packets = read_hex(os.path.join(args.case, "packets.hex"))
    flat = [value for row in packets for value in row]
    rows = [flat[i:i + PACKET_FIELDS] for i in range(0, len(flat), PACKET_FIELDS)]

    seen = {}
    for packet, index, data, _ in re.findall(r"^WORD (\d+) (\d+) ([0-9a-f]+) (\d+)$", text, re.M):
        seen.setdefault(int(packet), []).append(int(data, 16))
    clipped = {(int(packet), section): int(count)
               for packet, section, count in re.findall(r"^FIGURE clipped_p(\d+)_(\w+) (\d+)$", text, re.M)}

    print("Clipped samples of the active branches")
    print("%-8s" % "packet" + "".join("%12s" % section for section in SECTIONS))
    for packet in range(len(rows)):
        print("%-8d" % packet + "".join("%12d" % clipped.get((packet, section), -1) for section in SECTIONS))

    print()
    print("Soft values against each model run: equal, of another sign, more than %d apart" % args.margin)
    totals = {}
    for file_name, title in REFERENCES:
        path = os.path.join(args.case, file_name)
        if not os.path.exists(path):
            continue
        words = [row[0] for row in read_hex(path)]
        for packet, row in enumerate(rows):
            first, count, rate = row[FIELD_DEC_FIRST], row[FIELD_DEC_COUNT], row[FIELD_PAYLOAD] & 7
            mine = soft_values(seen.get(packet, []), rate)
            theirs = soft_values(words[first:first + count], rate)
            result = compare(mine, theirs, args.margin)
            total = totals.setdefault(file_name, [0, 0, 0, 0])
            for position, value in enumerate(result):
                total[position] += value
            print("  %-24s packet %d: %5d values, %5.1f%% equal, %5.1f%% of another sign, %5.1f%% apart"
                  % (title, packet, result[0], 100.0 * result[1] / max(result[0], 1),
                     100.0 * result[2] / max(result[0], 1), 100.0 * result[3] / max(result[0], 1)))
    for file_name, title in REFERENCES:
        if file_name in totals:
            count, exact, flipped, far = totals[file_name]
            print("FIGURE %s values %d equal %.2f%% sign %.2f%% apart %.2f%%"
                  % (file_name.split(".")[0], count, 100.0 * exact / max(count, 1),
                     100.0 * flipped / max(count, 1), 100.0 * far / max(count, 1)))

    body = sum(clipped.get((packet, section), 0) for packet in range(len(rows)) for section in SECTIONS[1:])
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None and "BENCH FAIL" not in text
    model = totals.get("decoder.hex", [0, 0])
    if args.expect == "fail":
        ok = not passed and body > 0 and model[1] < model[0]
        print("strong packets on release 1.0: %s" % ("fails as expected" if ok else "DID NOT FAIL AS EXPECTED"))
    elif args.expect == "settled":
        return settled(args.case, rows, clipped, passed and model[1] == model[0] and model[0] > 0)
    else:
        ok = passed and model[1] == model[0] and model[0] > 0
        print("strong packets with steps within a packet: %s" % ("pass" if ok else "FAIL"))
    return 0 if ok else 1


def settled(case, rows, clipped, exact):
    """Status 1 when the run differs from the model, and 2 when it matches
    but a packet is clipped from channel estimation on, where every step
    has settled (BBRX Design Plan, section 2.1.1)."""
    steps = [row[0] for row in read_hex(os.path.join(case, "gains.hex")) if row[2] == 2]
    print()
    print("Gain steps and clipped samples from channel estimation on")
    late = 0
    for packet, row in enumerate(rows):
        count = sum(1 for word in steps if row[FIELD_START] <= word <= row[FIELD_END])
        counts = [clipped.get((packet, section)) for section in SECTIONS[1:]]
        if None in counts:
            late += 1
            print("  packet %d: %d steps, clipped samples not reported" % (packet, count))
            continue
        late += sum(counts) > 0
        print("  packet %d: %d steps, %d clipped samples" % (packet, count, sum(counts)))
    print("bit for bit against the model: %s" % ("pass" if exact else "FAIL"))
    if not exact:
        return 1
    print("settled packets: %s" % ("pass" if late == 0 else "listed miss, %d of %d packets clipped" % (late, len(rows))))
    return 0 if late == 0 else 2


if __name__ == "__main__":
    sys.exit(main())

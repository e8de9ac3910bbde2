#!/usr/bin/env python3
# Buffer segment windows

import argparse
import sys


def layer_passes(groups, chunk, in_groups, blocks):
    chunk_groups = groups if chunk == 0 or chunk >= groups else chunk
    chunks = (groups + chunk_groups - 1) // chunk_groups
    passes = []
    for _ in range(blocks):
        for k in range(chunks):
            passes += [min(chunk_groups, groups - k * chunk_groups)] * in_groups
    return passes, chunk_groups


def index_segments(passes, rule, chunk_groups):
    # segment of every word, pass by pass
    words = 0
    begun = 0
    segment = 1
    word_segments = []
    limit = min(256 // chunk_groups, 21)
    for number, groups in enumerate(passes):
        segments = []
        for word in range(groups):
            if word == 0:
                begun += 1
            segments.append(segment)
            words += 1
            last = word == groups - 1
            if rule == "words":
                cut = words == 256 or (last and begun == 16)
            else:
                cut = last and (begun == limit or number == len(passes) - 1)
            if cut:
                segment += 1
                words = 0
                begun = 0
        word_segments.append(segments)
    return word_segments


def check(groups, chunk, in_groups, rule, blocks=3):
    passes, chunk_groups = layer_passes(groups, chunk, in_groups, blocks)
    operations = [max(g, 16) if q < len(passes) - 1 else g for q, g in enumerate(passes)]
    word_segments = index_segments(passes, rule, chunk_groups)
    slot_segments = [word_segments[q][0] for q in range(len(passes))]

    # time the hand-overs without stalls
    time = 0
    handover = {}
    take = {}
    slots = {}
    for q, g in enumerate(passes):
        segment = slot_segments[q]
        take.setdefault(segment, time)
        slots[segment] = slots.get(segment, 0) + 1
        for operation in range(operations[q]):
            if operation < g:
                handover.setdefault(word_segments[q][operation], time)
            time += 1
    words = {}
    for segments in word_segments:
        for segment in segments:
            words[segment] = words.get(segment, 0) + 1

    # judge the steady segments
    faults = []
    steady = sorted(handover)[1:-2]
    for s in steady:
        if words[s + 1] > handover[s + 1] - handover[s]:
            faults.append(f"index segment {s + 1}: {words[s + 1]} words after {handover[s + 1] - handover[s]} operations")
        if slots.get(s + 1, 0) > (16 if rule == "words" else 21):
            faults.append(f"activation segment {s + 1}: {slots[s + 1]} slots")
        if s in take and s + 1 in take and 12 * slots.get(s + 1, 0) > take[s + 1] - take[s]:
            faults.append(f"activation segment {s + 1}: {12 * slots[s + 1]} words in {take[s + 1] - take[s]} cycles")
    return faults


def main():
    parser = argparse.ArgumentParser(description="check the buffer segment windows of every layer shape")
    parser.add_argument("--rule", choices=["words", "passes"], default="words",
                        help="words: release 1.1, passes: release 1.0")
    parser.add_argument("--depths", type=int, nargs="+", default=[1, 2, 3, 5, 15, 16, 17, 64])
    arguments = parser.parse_args()

    shapes = 0
    failed = 0
    for groups in range(1, 65):
        for chunk in range(0, 65):
            for depth in arguments.depths:
                shapes += 1
                faults = check(groups, chunk, depth, arguments.rule)
                if faults:
                    failed += 1
                    if failed <= 10:
                        print(f"segment windows: G {groups} C {chunk} N {depth}: {faults[0]}")
        if groups % 16 == 0:
            print(f"segment windows: G up to {groups} checked")
    print(f"segment windows: {shapes} layer shapes, {failed} with a window too short")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

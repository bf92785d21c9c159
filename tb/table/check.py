#!/usr/bin/env python3
"""Compare the testbench's lists, jobs and registers with the model's."""

import collections
import sys


def read_lists(path):
    lists, registers = [], None
    with open(path) as f:
        lines = [line.split() for line in f if line.strip()]
    i = 0
    while i < len(lines):
        fields = lines[i]
        if fields[0] == "list":
            frame, slot, count = (int(v) for v in fields[1:4])
            words = [int(lines[i + 1 + j][0], 16) for j in range(count + 1)]
            lists.append((frame, slot, count, words))
            i += count + 2
        elif fields[0] == "registers":
            registers = fields[1:]
            i += 1
        else:
            raise SystemExit("FAIL: unparsed line %r in %s" % (" ".join(fields), path))
    return lists, registers


def read_jobs(path):
    jobs = collections.defaultdict(list)
    with open(path) as f:
        for line in f:
            fields = [int(v) for v in line.split()]
            if len(fields) != 9:
                raise SystemExit("FAIL: unparsed job line %r in %s" % (line, path))
            jobs[fields[0] % 256].append(tuple(fields[1:]))
    return jobs


def main():
    case = sys.argv[1]
    failures = 0
    expected, expected_regs = read_lists(case + "/expected.txt")
    got, got_regs = read_lists(case + "/lists_rtl.txt")
    if len(got) != len(expected):
        print("FAIL: %d lists, expected %d" % (len(got), len(expected)))
        failures += 1
    for index, (want, have) in enumerate(zip(expected, got)):
        if want == have:
            continue
        failures += 1
        print("FAIL: list %d differs: expected frame %d slot %d count %d, got frame %d "
              "slot %d count %d" % (index, want[0], want[1], want[2], have[0], have[1],
                                    have[2]))
        shown = 0
        for word, (a, b) in enumerate(zip(want[3], have[3])):
            if a != b and shown < 6:
                print("  word %d: expected %016x got %016x" % (word, a, b))
                shown += 1
        if len(want[3]) != len(have[3]):
            print("  %d words, expected %d" % (len(have[3]), len(want[3])))
    if expected_regs is None or got_regs is None:
        print("FAIL: registers line missing")
        failures += 1
    elif [int(v, 16) if i == 4 else int(v) for i, v in enumerate(expected_regs)] != \
         [int(v, 16) if i == 4 else int(v) for i, v in enumerate(got_regs)]:
        print("FAIL: registers expected %s got %s" % (expected_regs, got_regs))
        failures += 1

    want_jobs = read_jobs(case + "/jobs_expected.txt")
    have_jobs = read_jobs(case + "/jobs_rtl.txt")
    checked = 0
    for seq, jobs in want_jobs.items():
        if have_jobs.get(seq, []) != jobs:
            failures += 1
            have = have_jobs.get(seq, [])
            print("FAIL: jobs of frame %d: %d expected, %d offered" % (seq, len(jobs), len(have)))
            for j, (a, b) in enumerate(zip(jobs, have)):
                if a != b:
                    print("  job %d: expected %s got %s" % (j, a, b))
                    break
        checked += len(jobs)

    words = sum(len(l[3]) for l in expected)
    if failures:
        print("FAIL: %s, %d mismatches" % (case, failures))
        sys.exit(1)
    print("PASS: %s, %d lists (%d words) and %d jobs equal to the model" % (
        case, len(expected), words, checked))


if __name__ == "__main__":
    main()

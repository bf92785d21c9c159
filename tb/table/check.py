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


def read_rows(path, width):
    rows = []
    with open(path) as f:
        for line in f:
            fields = [int(v) for v in line.split()]
            if len(fields) != width:
                raise SystemExit("FAIL: unparsed line %r in %s" % (line, path))
            rows.append(tuple(fields))
    return rows


def read_needs(path):
    needs = []
    with open(path) as f:
        for line in f:
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit("FAIL: unparsed line %r in %s" % (line, path))
            needs.append((fields[0], int(fields[1])))
    return needs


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

    want_seeds = read_rows(case + "/seeds_expected.txt", 4)
    have_seeds = read_rows(case + "/seeds_rtl.txt", 16)
    # A frame that an error aborts after its seed selection has a selection in
    # the RTL only, so selections are matched by frame in order.
    matched = []
    rows = iter(have_seeds)
    for want in want_seeds:
        have = next((row for row in rows if row[0] == want[0] % 256), None)
        if have is None:
            print("FAIL: no seed selection for frame %d" % want[0])
            failures += 1
            break
        matched.append((want, have))
    for want, have in matched:
        frame, free, first, second = want
        if (have[2], have[3], have[4], have[5]) != (free, first, second, first + second):
            print("FAIL: seeding of frame %d: expected %d free, %d + %d taken, got %d free, "
                  "%d + %d taken, %d seeded" % (frame, free, first, second, have[2], have[3],
                                                have[4], have[5]))
            failures += 1

    # Seeding that the case must reach. An abort row is the pass (3 for a
    # take pass) and round (1 for the second) in which the memory error came.
    aborts = read_rows(case + "/seed_aborts_rtl.txt", 2)
    coverage = {
        "abort_marking": aborts.count((3, 0)),
        "abort_final": aborts.count((3, 1)),
        "second_round": sum(row[4] > 0 for row in have_seeds),
        "second_refused": sum(row[8] > 0 for row in have_seeds),
        "count_only": sum(row[6] == 1 for row in have_seeds),
        "first_only": sum(row[6] == 3 for row in have_seeds),
        "top_slot": max([row[9] for row in have_seeds] + [-1]),
    }
    for name, least in read_needs(case + "/needs.txt"):
        if coverage[name] < least:
            print("FAIL: %s is %d, the case needs %d" % (name, coverage[name], least))
            failures += 1
    longest = {}
    for row in have_seeds:
        longest[row[6]] = max(longest.get(row[6], 0), row[1])
    print("seeding: %d selections, %d with second-round takes, %d with second-round "
          "refusals, top slot %d; longest by passes %s" % (
              len(have_seeds), coverage["second_round"], coverage["second_refused"],
              coverage["top_slot"],
              ", ".join("%d: %d cycles" % item for item in sorted(longest.items()))))

    words = sum(len(l[3]) for l in expected)
    if failures:
        print("FAIL: %s, %d mismatches" % (case, failures))
        sys.exit(1)
    print("PASS: %s, %d lists (%d words) and %d jobs equal to the model" % (
        case, len(expected), words, checked))


if __name__ == "__main__":
    main()

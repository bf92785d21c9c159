#!/usr/bin/env python3
"""Line coverage of every RTL file from a merged Verilator coverage file.

Counts of a coverage point are summed over its instances. A source line is
covered when every point that spans it was reached, the rule that
verilator_coverage --annotate applies."""

import os
import re
import sys


def spans(fields):
    text = fields.get("S")
    if not text:
        return [int(fields["l"])]
    result = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            result.extend(range(int(low), int(high) + 1))
        elif part:
            result.append(int(part))
    return result


def main():
    data, root = sys.argv[1], os.path.abspath(sys.argv[2])
    points = {}
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    with open(data, errors="replace") as handle:
        for text in handle:
            match = pattern.match(text.rstrip("\n"))
            if not match:
                continue
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            if "f" not in fields or "l" not in fields:
                continue
            path = os.path.abspath(os.path.join(root, fields["f"]))
            if not path.startswith(os.path.join(root, "rtl") + os.sep):
                continue
            key = tuple(sorted((name, value) for name, value in fields.items() if name != "h"))
            points[key] = points.get(key, 0) + int(match.group(2))
    if not points:
        print("coverage: FAIL (no RTL coverage points in %s)" % data)
        return 1

    lines = {}
    for key, count in points.items():
        fields = dict(key)
        name = os.path.relpath(os.path.abspath(os.path.join(root, fields["f"])), root)
        for line in spans(fields):
            slot = (name, line)
            lines[slot] = min(lines.get(slot, count), count)

    files = sorted({name for name, _ in lines})
    total = hit = 0
    print("%-36s %6s %6s %7s" % ("file", "lines", "hit", "covered"))
    for name in files:
        counts = [count for (file, _), count in lines.items() if file == name]
        covered = sum(1 for count in counts if count > 0)
        total += len(counts)
        hit += covered
        print("%-36s %6d %6d %6.1f%%" % (name, len(counts), covered, 100.0 * covered / len(counts)))
    print("%-36s %6d %6d %6.1f%%" % ("total", total, hit, 100.0 * hit / total))
    if len(sys.argv) > 3:
        with open(sys.argv[3], "w") as out:
            for (name, line), count in sorted(lines.items()):
                if count == 0:
                    out.write("%s:%d\n" % (name, line))
    return 0


if __name__ == "__main__":
    sys.exit(main())

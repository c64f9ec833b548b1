#!/usr/bin/env python3
import os
import re
import sys

# keeps only the first few feed points of one net in a feed file of the static drop, as if
# most of that net's bumps over the block were missing


def fail(text):
    print(f"thin_feeds: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: thin_feeds.py NET KEEP FEEDS.toml")
    net, keep, path = sys.argv[1:]
    if not keep.isdigit() or int(keep) < 1:
        fail(f"{keep} is not a count of feed points")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()

    line = re.search(r"^sources\.%s = \[(.*)\]$" % re.escape(net), text, re.MULTILINE)
    if not line:
        fail(f"{path} has no feed points of {net}")
    points = re.findall(r"\[[^\[\]]*\]", line.group(1))
    if len(points) <= int(keep):
        fail(f"{path} has only {len(points)} feed points of {net}")
    kept = points[:int(keep)]
    text = text[:line.start()] + "sources.%s = [%s]" % (net, ", ".join(kept)) + text[line.end():]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"thin_feeds: {net} kept at {len(kept)} of {len(points)} feed points in {path}")


if __name__ == "__main__":
    main()

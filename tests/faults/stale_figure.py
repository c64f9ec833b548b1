#!/usr/bin/env python3
import re
import sys

GROUP = re.compile(r"\\g<\d+>")

# writes a copy of a chapter with figures replaced, as a chapter left from an earlier layout; each
# pattern must match exactly once, so a plant never passes on a chapter that it did not change


def fail(text):
    print(f"stale_figure: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        fail("usage: stale_figure.py CHAPTER OUT PATTERN REPLACEMENT [PATTERN REPLACEMENT ...]")
    source, out = sys.argv[1:3]
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{source}: {error.strerror}")

    pairs = sys.argv[3:]
    for pattern, replacement in zip(pairs[0::2], pairs[1::2]):
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            fail(f"{source}: '{pattern}' matched {count} times, expected once")
        figure = GROUP.sub("", replacement)
        print(f"stale_figure: {source}: '{pattern}' now reads '{figure}'")

    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

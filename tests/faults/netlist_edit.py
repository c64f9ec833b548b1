import os
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
INSTANCE = re.compile(r"^ *(?P<master>[A-Za-z_]\w*) +(?P<name>\\\S+ |[A-Za-z_][\w$]*) *\((?P<body>.*?)\);[ \t]*$",
                      re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(?P<pin>\w+)\(\s*(?P<net>\\\S+ |[^()]*?)\s*\)")


def fail(text):
    print(f"{os.path.basename(sys.argv[0])}: {text}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    # a new file in place of the old, so that a hard link to the original keeps it
    with open(path + ".fault", "w") as handle:
        handle.write(text)
    os.replace(path + ".fault", path)


def instances(text):
    # (master, name, match) of every cell instance, with escaped names without the backslash
    for match in INSTANCE.finditer(text):
        if match.group("master") in KEYWORDS:
            continue
        yield match.group("master"), match.group("name").strip().lstrip("\\"), match


def pins(match):
    return {pin.group("pin"): pin.group("net").strip() for pin in PIN.finditer(match.group("body"))}


def find(text, name):
    found = [match for _, instance, match in instances(text) if instance == name]
    if len(found) != 1:
        fail(f"{len(found)} instances named {name}, expected exactly one")
    return found[0]


def connect(text, match, pin, net):
    # the instance's statement with one pin moved to another net
    body = match.group("body")
    hits = [hit for hit in PIN.finditer(body) if hit.group("pin") == pin]
    if len(hits) != 1:
        fail(f"{match.group('name').strip()} has {len(hits)} connections of pin {pin}")
    hit = hits[0]
    if net.startswith("\\"):
        net += " "
    body = body[:hit.start()] + f".{pin}({net})" + body[hit.end():]
    return text[:match.start("body")] + body + text[match.end("body"):]

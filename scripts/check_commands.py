#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile

TCL_WORDS = {
    "set", "puts", "if", "else", "elseif", "foreach", "for", "while", "lappend", "return", "file", "format", "expr",
    "lsearch", "lsort", "string", "regexp", "regsub", "dict", "lindex", "llength", "join", "split", "lmap", "list",
    "proc", "incr", "catch", "error", "open", "close", "gets", "read", "source", "info", "global", "upvar", "uplevel",
    "array", "break", "continue", "switch", "concat", "lrange", "lassign", "lreplace", "linsert", "append", "unset",
    "namespace", "exec", "eval", "package", "variable", "clock", "after", "binary", "scan", "subst", "try", "throw",
    "exit", "flush", "glob", "lreverse", "lrepeat", "apply", "tcl", "then", "in", "ni", "eq", "ne",
}


def commands(paths):
    found = []
    procs = set()
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        depth = 0
        for number, line in enumerate(text.split("\n"), 1):
            stripped = line.strip()
            # a value list set over several lines holds data, not commands
            if depth:
                depth += stripped.count("{") - stripped.count("}")
                continue
            if re.match(r"set\s+\S+\s+\{[^}]*$", stripped):
                depth = stripped.count("{") - stripped.count("}")
                continue
            if stripped.startswith("#"):
                continue
            match = re.match(r"proc\s+(\S+)", stripped)
            if match:
                procs.add(match.group(1).lstrip(":"))
            for start in re.finditer(r"(?:^|\[)\s*([a-z_][A-Za-z_0-9:]*)((?:[^\[\]]|\[[^\[\]]*\])*)", stripped):
                name, rest = start.group(1), start.group(2)
                flags = re.findall(r"\s(-[a-z_]+)", re.sub(r"\[[^\[\]]*\]|\{[^{}]*\}|\"[^\"]*\"", "", rest))
                found.append((path, number, name, flags))
    return found, procs


def openroad_help(names):
    script = "".join(
        'puts "@@%s [llength [info commands %s]] [llength [info commands ::%s]]"; catch {help %s}\n' % (n, n, n, n)
        for n in sorted(names))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("source /opt/signoff/sdc.tcl\n" + script)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", handle.name],
                            capture_output=True, text=True, timeout=120)
    helps = {}
    current = None
    for line in result.stdout.split("\n"):
        if line.startswith("@@"):
            name, local, qualified = line[2:].split()
            current = name
            helps[name] = [int(local) + int(qualified) > 0, ""]
        elif current:
            helps[current][1] += line + "\n"
    missing = set(names) - set(helps)
    if missing:
        raise SystemExit("check_commands: OpenROAD gave no answer for %s" % ", ".join(sorted(missing)))
    return helps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scripts", nargs="+")
    args = parser.parse_args()

    found, procs = commands(args.scripts)
    names = {name for _, _, name, _ in found
             if name not in TCL_WORDS and name.split("::")[-1] not in procs and not name.startswith("tcl::")}
    helps = openroad_help(names)
    faults = []
    for path, number, name, flags in found:
        if name in TCL_WORDS or name.split("::")[-1] in procs or name.startswith("tcl::"):
            continue
        known, usage = helps[name]
        if not known:
            faults.append("%s:%d: %s is no OpenROAD command" % (path, number, name))
            continue
        # commands written in Tcl have no usage line, and only their names are checked
        if usage.strip() and "no commands match" not in usage:
            for flag in flags:
                if flag not in usage:
                    faults.append("%s:%d: %s has no option %s in OpenROAD" % (path, number, name, flag))
    for fault in faults:
        print("check_commands: " + fault)
    print("check_commands: %d scripts, %d commands, %d not OpenROAD's" % (len(args.scripts), len(found), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

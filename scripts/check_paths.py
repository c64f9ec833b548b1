#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

MACHINE_ROOTS = {
    "var", "tmp", "work", "home", "root", "scratch", "mnt", "media", "srv", "data", "net", "nfs", "afs",
    "proj", "projects", "workspace", "Users", "private", "cache", "local", "build",
}
INSTALL_ROOTS = {"opt", "usr", "bin", "sbin", "lib", "lib64", "nix", "snap"}
SYSTEM_ROOTS = {"dev", "proc", "sys", "etc"}

# files that hold no text are skipped by their extension alone; any other file must read as UTF-8
BINARY_EXTENSIONS = {
    ".png", ".jpg", ".jpeg", ".gif", ".pdf", ".gds", ".gds2", ".oas", ".odb", ".gz", ".bz2", ".xz", ".zip",
}

ABSOLUTE = re.compile(r"(?<![\w.\-/$)}\]@%+~*\\])(/[A-Za-z_][\w.+\-]*(?:/[\w.+\-*]*)*)")
HOME = re.compile(r"(?<![\w$])(~[/]|~[a-z_][\w\-]*[/]|[$]HOME\b|[$][{]HOME[}])")


def tracked_files(root):
    result = subprocess.run(["git", "-c", "safe.directory=*", "-C", root, "ls-files", "-z", "-s"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("check_paths: FAIL, git ls-files: " + result.stderr.strip())
    files = []
    for entry in result.stdout.split("\0"):
        if entry:
            mode = entry.split()[0]
            files.append((entry.split("\t", 1)[1], mode == "120000"))
    return files


def verdict(path, name, line_number, line):
    parts = path.strip("/").split("/")
    top = parts[0]
    if any("build" in part.lower() for part in parts) and top not in INSTALL_ROOTS | SYSTEM_ROOTS:
        return "build folder outside the repository"
    if top in MACHINE_ROOTS:
        # the bare system temporary folder is the same on every machine (TMPDIR=/tmp in CI)
        if path == "/tmp":
            return None
        return "machine folder"
    if top in INSTALL_ROOTS:
        # the tool layer holds the install locations of the kit and the tools
        if name.startswith("tools/"):
            return None
        if line_number == 1 and line.startswith("#!"):
            return None
        # the sign-off command's own SDC helper, whose location the command fixes
        if path.startswith("/opt/signoff/") or path == "/opt/signoff":
            return None
        return "install location outside the tool layer"
    if top in SYSTEM_ROOTS:
        return None
    # a single word after a slash is prose (units, ratios); two or more name a folder
    if len(parts) >= 2:
        return "absolute path outside the repository"
    return None


def check_text(name, text):
    found = []
    for line_number, line in enumerate(text.split("\n"), 1):
        scanned = line.replace("file://", " ")
        for match in HOME.finditer(scanned):
            found.append((line_number, match.group(1), "home folder"))
        for match in ABSOLUTE.finditer(scanned):
            reason = verdict(match.group(1), name, line_number, line)
            if reason:
                found.append((line_number, match.group(1), reason))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", help="files to read instead of those that git tracks")
    args = parser.parse_args()

    root = os.path.abspath(".")
    if args.files:
        files = [(name, os.path.islink(name)) for name in args.files]
    else:
        files = tracked_files(root)
    if not files:
        sys.exit("check_paths: FAIL, no file to read")

    offences = []
    failures = []
    read = 0
    skipped = 0
    for name, is_link in files:
        relative = os.path.relpath(os.path.abspath(name), root).replace(os.sep, "/")
        try:
            if is_link:
                text = os.readlink(name)
            elif os.path.splitext(name)[1].lower() in BINARY_EXTENSIONS:
                skipped += 1
                continue
            else:
                with open(name, "rb") as handle:
                    text = handle.read().decode("utf-8")
        except (OSError, UnicodeDecodeError) as error:
            failures.append("%s: cannot be read as text (%s)" % (name, error))
            continue
        read += 1
        for line_number, path, reason in check_text(relative, text):
            offences.append("%s:%d: %s (%s)" % (name, line_number, path, reason))

    for line in failures + offences:
        print("check_paths: " + line)
    print("check_paths: %d files read, %d skipped as binary (%s), %d machine paths, %d unreadable"
          % (read, skipped, " ".join(sorted(BINARY_EXTENSIONS)), len(offences), len(failures)))
    if offences or failures:
        print("check_paths: FAIL")
        return 1
    print("check_paths: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

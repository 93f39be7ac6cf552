#!/usr/bin/env python3
# ======================================================================
# rebase_bench_patches.py : lay the bench patches of releases 1.1 and 1.3
# anew on a changed base bench
# ======================================================================
# The release copies apply their patches without offset or fuzz, so a
# change of the base bench tb/bdu_tb.sv moves their hunks. This script
# applies the chain of patches to the base bench of a given commit and to
# the working one, and writes each patch again: its hunks on the bench
# package are kept byte for byte, and its hunks on the bench are the diff
# of the patched working bench against the working bench before it. It
# fails where a patch does not apply to the working bench, where it would
# apply only with fuzz, or where the bench hunks change in more than their
# line numbers.
#
# Usage: rebase_bench_patches.py OLD_COMMIT PATCH [PATCH ...]
#        (the patches in the order that the release copies apply them;
#        each is rewritten in place)
import os
import re
import subprocess
import sys
import tempfile

BENCH = "tb/bdu_tb.sv"
PACKAGE = "tb/bdu_tb_pkg.sv"
HEADER = "--- a/" + BENCH + "\n"


def split(text, name):
    if text.count(HEADER) != 1:
        sys.exit(f"rebase: {name} has not exactly one part on {BENCH}")
    at = text.index(HEADER)
    return text[:at], text[at:]


def apply(folder, patch_text, name):
    run = subprocess.run(["patch", "-p1", "-F0", "-d", folder, "--no-backup-if-mismatch"],
                         input=patch_text, capture_output=True, text=True)
    if run.returncode != 0 or "fuzz" in run.stdout:
        sys.exit(f"rebase: {name} does not apply without fuzz:\n{run.stdout}{run.stderr}")


def bench_diff(before, after):
    run = subprocess.run(["diff", "-u", "--label", "a/" + BENCH, "--label", "b/" + BENCH, before, after],
                         capture_output=True, text=True)
    if run.returncode not in (0, 1):
        sys.exit("rebase: diff failed: " + run.stderr)
    return run.stdout


def body(text):
    # hunks without their line numbers
    return re.sub(r"^@@ -\d+(,\d+)? \+\d+(,\d+)? @@", "@@", text, flags=re.M)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__ or "usage: rebase_bench_patches.py OLD_COMMIT PATCH [PATCH ...]")
    old_commit, patches = sys.argv[1], sys.argv[2:]
    rebased = {}
    with tempfile.TemporaryDirectory() as scratch:
        trees = {}
        for kind in ("old", "new"):
            tree = os.path.join(scratch, kind)
            os.makedirs(os.path.join(tree, "tb"))
            if kind == "old":
                text = subprocess.run(["git", "show", f"{old_commit}:{BENCH}"], capture_output=True,
                                      text=True, check=True).stdout
            else:
                text = open(BENCH).read()
            open(os.path.join(tree, BENCH), "w").write(text)
            open(os.path.join(tree, PACKAGE), "w").write(open(PACKAGE).read())
            trees[kind] = tree
        for name in patches:
            original = open(name).read()
            package_part, bench_part = split(original, name)
            before = {}
            for kind, tree in trees.items():
                before[kind] = open(os.path.join(tree, BENCH)).read()
                open(os.path.join(scratch, kind + ".before"), "w").write(before[kind])
            # the new part: the old patch's bench hunks moved onto the new bench
            apply(trees["old"], original, name)
            moved = subprocess.run(["patch", "-p1", "-d", trees["new"], "--no-backup-if-mismatch"],
                                   input=original, capture_output=True, text=True)
            if moved.returncode != 0 or "fuzz" in moved.stdout:
                sys.exit(f"rebase: {name} does not apply to the working bench without fuzz:\n{moved.stdout}")
            new_bench = bench_diff(os.path.join(scratch, "new.before"), os.path.join(trees["new"], BENCH))
            if body(new_bench) != body(bench_part):
                sys.exit(f"rebase: the bench hunks of {name} change in more than their line numbers")
            text = package_part + new_bench
            if split(text, name)[0] != package_part:
                sys.exit(f"rebase: the package hunks of {name} changed")
            rebased[name] = text
    # every patch is written only once all of them are laid anew
    for name, text in rebased.items():
        open(name, "w").write(text)
        print(f"rebase: {name}: package hunks kept byte for byte, bench hunks moved")


if __name__ == "__main__":
    main()

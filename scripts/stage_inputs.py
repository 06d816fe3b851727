#!/usr/bin/env python3
"""Content, not dates, decides which flow stages make redoes.

  stage_inputs.py dates
      Gives every committed file whose content is unchanged since the last
      make the date that it had then, so that a new checkout of the same
      sources looks as old to make and to the flow's own date rules as the
      build it is paired with. Table: build/source_dates.tsv.

  stage_inputs.py check STAGE RESULT INPUT...
      Compares the SHA-256 of the stage's input files with the record that
      the stage's last run left (build/stages/STAGE). If they differ, RESULT
      (the stage's first result) and the record are removed, so the flow
      redoes the stage and, by its date rules, every stage after it. If the
      result exists without a record, the present inputs are recorded and
      this is said.

  stage_inputs.py record STAGE INPUT...
      Writes the record once the stage has run: the digest that check took
      when the stage began, so that an input edited while the stage ran
      makes the next make redo it.

A missing input file is an error: the stage would not run either.
"""
import hashlib
import os
import subprocess
import sys

BUILD = "build"
DATES = os.path.join(BUILD, "source_dates.tsv")
STAGES = os.path.join(BUILD, "stages")


def sha(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def committed_files():
    try:
        out = subprocess.run(["git", "ls-files", "-z"], check=True,
                             capture_output=True).stdout
        return [p for p in out.decode().split("\0") if p and os.path.isfile(p)]
    except (OSError, subprocess.CalledProcessError):
        files = []
        for root, dirs, names in os.walk("."):
            dirs[:] = [d for d in dirs if d not in (".git", "build")]
            files += [os.path.normpath(os.path.join(root, n)) for n in names]
        return files


def dates():
    old = {}
    if os.path.exists(DATES):
        with open(DATES) as stream:
            for line in stream:
                digest, mtime, path = line.rstrip("\n").split("\t", 2)
                old[path] = (digest, int(mtime))
    rows = []
    restored = 0
    for path in sorted(committed_files()):
        digest = sha(path)
        if path in old and old[path][0] == digest:
            mtime = old[path][1]
            if os.stat(path).st_mtime_ns != mtime:
                os.utime(path, ns=(mtime, mtime))
                restored += 1
        else:
            mtime = os.stat(path).st_mtime_ns
        rows.append(f"{digest}\t{mtime}\t{path}\n")
    os.makedirs(BUILD, exist_ok=True)
    with open(DATES + ".new", "w") as stream:
        stream.writelines(rows)
    os.replace(DATES + ".new", DATES)
    if restored:
        print(f"stage_inputs: {restored} unchanged files given their recorded dates")


def digest(inputs):
    lines = []
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage_inputs: input {path} does not exist")
        lines.append(f"{sha(path)}  {os.path.relpath(path)}\n")
    return "".join(lines)


def check(stage, result, inputs):
    record = os.path.join(STAGES, stage)
    now = digest(inputs)
    os.makedirs(STAGES, exist_ok=True)
    with open(record + ".started", "w") as stream:
        stream.write(now)
    if not os.path.exists(record):
        if os.path.exists(result):
            write(stage, now)
            print(f"stage_inputs: {stage} has no record of its inputs; "
                  f"{result} is taken as made from the present ones")
        return
    with open(record) as stream:
        then = stream.read()
    if then != now:
        changed = sorted(set(now.splitlines()) ^ set(then.splitlines()))
        names = sorted({line.split("  ", 1)[1] for line in changed})
        print(f"stage_inputs: inputs of {stage} changed ({', '.join(names)}); "
              f"{result} removed, the stage runs again")
        if os.path.exists(result):
            os.remove(result)
        os.remove(record)


def write(stage, text):
    os.makedirs(STAGES, exist_ok=True)
    with open(os.path.join(STAGES, stage), "w") as stream:
        stream.write(text)


def main(argv):
    if argv[:1] == ["dates"] and len(argv) == 1:
        dates()
    elif argv[:1] == ["check"] and len(argv) >= 4:
        check(argv[1], argv[2], argv[3:])
    elif argv[:1] == ["record"] and len(argv) >= 3:
        started = os.path.join(STAGES, argv[1] + ".started")
        if os.path.exists(started):
            os.replace(started, os.path.join(STAGES, argv[1]))
        else:
            write(argv[1], digest(argv[2:]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])

#!/usr/bin/env python3
"""Hold cells taken out one at a time at global route, timed in six sessions."""
import argparse
import heapq
import math
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
BATCH = 200
OPEN_TIMEOUT = 1800


def fail(message):
    sys.exit(f"eco prune: {message}")


class Session:
    def __init__(self, mode, corner, run, work, logs):
        self.name = f"{mode} {corner}"
        stem = f"5_1_eco_prune_{mode}_{corner}"
        requests = work / f"{stem}.requests"
        answers = work / f"{stem}.answers"
        for fifo in (requests, answers):
            if fifo.exists():
                fifo.unlink()
            os.mkfifo(fifo)
        command = run + [f"CORNERS={corner}", f"NIU_PRUNE_MODE={mode}",
                         f"NIU_PRUNE_REQUESTS={requests}", f"NIU_PRUNE_ANSWERS={answers}",
                         f"RUN_LOG_NAME_STEM={stem}"]
        self.log = open(logs / f"{stem}.make.log", "w")
        self.process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=self.log,
                                        stderr=subprocess.STDOUT)
        self.requests_path = requests
        self.answers_path = answers
        self.requests = None
        self.answers = None

    def connect(self):
        # The session opens its request pipe only once the database and the
        # constraints are read, so the writer waits, watching the process.
        started = time.time()
        while True:
            try:
                descriptor = os.open(self.requests_path, os.O_WRONLY | os.O_NONBLOCK)
                break
            except OSError:
                if self.process.poll() is not None:
                    fail(f"the {self.name} session stopped before it was ready (exit {self.process.returncode})")
                if time.time() - started > OPEN_TIMEOUT:
                    fail(f"the {self.name} session was not ready after {OPEN_TIMEOUT} s")
                time.sleep(2)
        os.set_blocking(descriptor, True)
        self.requests = os.fdopen(descriptor, "w")
        self.answers = open(self.answers_path, "r")

    def send(self, line):
        self.requests.write(line + "\n")

    def flush(self):
        self.requests.flush()

    def receive(self):
        line = self.answers.readline()
        if not line:
            fail(f"the {self.name} session stopped (exit {self.process.poll()})")
        line = line.strip()
        if line.startswith("error"):
            fail(f"the {self.name} session: {line}")
        return line

    def close(self):
        if self.requests:
            self.send("quit")
            self.flush()
            self.requests.close()
        code = self.process.wait()
        self.log.close()
        if code != 0:
            fail(f"the {self.name} session ended with exit {code}")


def value(answer):
    return math.inf if answer == "none" else float(answer)


def ask(sessions, lines):
    """Each line to every session, in batches; the worst answer of each line."""
    worst = []
    for start in range(0, len(lines), BATCH):
        batch = lines[start:start + BATCH]
        for session in sessions:
            for line in batch:
                session.send(line)
            session.flush()
        answers = [[session.receive() for _ in batch] for session in sessions]
        for index in range(len(batch)):
            worst.append(min(value(answers[s][index]) for s in range(len(sessions))))
    return worst


def tell(sessions, line):
    for session in sessions:
        session.send(line)
        session.flush()
    for session in sessions:
        answer = session.receive()
        if answer != "ok":
            fail(f"the {session.name} session answered {answer} to {line}")


def worst_hold(sessions):
    for session in sessions:
        session.send("worst")
        session.flush()
    return {session.name: float(session.receive()) for session in sessions}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="command that runs an OpenROAD script in the flow")
    parser.add_argument("--work", type=Path, required=True, help="folder for the pipes")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="cells to take out, in order")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    args.logs.mkdir(parents=True, exist_ok=True)
    run = shlex.split(args.run)
    started = time.time()

    sessions = [Session(mode, corner, run, args.work, args.logs) for mode in MODES for corner in CORNERS]
    try:
        for session in sessions:
            session.connect()
        print(f"eco prune: six sessions ready after {time.time() - started:.0f} s", flush=True)

        # candidates
        lists = []
        for session in sessions:
            session.send("list")
            session.flush()
        for session in sessions:
            lists.append(session.receive().split())
        names = lists[0]
        if not names:
            fail("no hold cells in the database")
        if any(sorted(other) != sorted(names) for other in lists[1:]):
            fail("the sessions list different hold cells")

        hold_before = worst_hold(sessions)

        # an upper bound of each cell's spare slack, worst over the sessions
        bounds = ask(sessions, [f"bound {name}" for name in names])
        heap = [(-bound, name) for name, bound in zip(names, bounds) if bound >= 0]
        heapq.heapify(heap)
        print(f"eco prune: {len(names)} hold cells, {len(heap)} that may have slack to spare in every "
              f"session ({time.time() - started:.0f} s)", flush=True)

        # Most spare first, each timed in full again before it goes. Every
        # key is an upper bound, since spare slack only falls as cells go,
        # so a cell whose full figure still heads the queue has most to spare.
        removed = []
        rejected = 0
        while heap:
            _, name = heapq.heappop(heap)
            spare = ask(sessions, [f"spare {name}"])[0]
            if spare < 0:
                continue
            if heap and spare < -heap[0][0]:
                heapq.heappush(heap, (-spare, name))
                continue
            if len(removed) % 100 == 0:
                print(f"eco prune: {len(removed)} out, {len(heap)} queued ({time.time() - started:.0f} s)",
                      flush=True)
            check = ask(sessions, [f"remove {name}"])[0]
            if check >= 0:
                tell(sessions, f"commit {name}")
                removed.append((name, spare, check))
            else:
                tell(sessions, f"restore {name}")
                rejected += 1

        hold_after = worst_hold(sessions)
    finally:
        for session in sessions:
            if session.process.poll() is None and session.requests is None:
                session.process.terminate()
    for session in sessions:
        session.close()

    with open(args.out, "w") as stream:
        stream.write("# hold cells to take out at global route, most spare slack first, "
                     "generated by flow/eco_prune.py\n")
        stream.write("# cell  spare_ps  worst_after_ps\n")
        for name, spare, check in removed:
            after = "none" if math.isinf(check) else f"{check:.1f}"
            before = "none" if math.isinf(spare) else f"{spare:.1f}"
            stream.write(f"{name} {before} {after}\n")
    print(f"eco prune: {len(removed)} of {len(names)} hold cells out, {rejected} put back after "
          f"the check, in {time.time() - started:.0f} s")
    for session in sessions:
        print(f"eco prune: {session.name} hold WNS {hold_before[session.name]:.1f} ps before, "
              f"{hold_after[session.name]:.1f} ps after (removals annotated)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

VERDICT = re.compile(r"^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)\b.*")


class Part:
    def __init__(self, text):
        fields = text.split(None, 3)
        if len(fields) < 4:
            raise ValueError(f"part '{text}': want NAME THREADS AFTER COMMAND")
        self.name, threads, after, self.command = fields
        if not threads.isdigit():
            raise ValueError(f"part {self.name}: threads '{threads}' is not a whole number")
        self.threads = int(threads)
        self.after = [] if after == "-" else after.split(",")
        self.process = None
        self.log = None
        self.start = None
        self.end = None
        self.status = None
        self.note = ""

    @property
    def done(self):
        return self.status is not None


def duration(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600}:{seconds % 3600 // 60:02d}:{seconds % 60:02d}"


def read_plan(texts, budget):
    parts = []
    names = {}
    for text in texts:
        part = Part(text)
        if part.name in names:
            raise ValueError(f"part {part.name} is given twice")
        for name in part.after:
            if name not in names:
                raise ValueError(f"part {part.name} comes after {name}, which is not listed before it")
        if not 1 <= part.threads <= budget:
            raise ValueError(f"part {part.name} wants {part.threads} threads of a budget of {budget}")
        names[part.name] = part
        parts.append(part)
    return parts, names


def verdict(part):
    lines = []
    try:
        with open(part.log.name, errors="replace") as log:
            lines = [line.strip() for line in log if VERDICT.match(line.strip())]
    except OSError:
        pass
    return lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, required=True, help="threads that may run at once")
    parser.add_argument("--logs", required=True, help="folder for each part's log and the summary")
    parser.add_argument("parts", nargs="+", help="'NAME THREADS AFTER COMMAND', AFTER being '-' or NAME,NAME")
    args = parser.parse_args()
    try:
        parts, names = read_plan(args.parts, args.threads)
    except ValueError as error:
        print(f"FAIL plan: {error}")
        return 2

    os.makedirs(args.logs, exist_ok=True)
    for name in os.listdir(args.logs):
        if name.endswith(".log") or name == "summary.txt":
            os.remove(os.path.join(args.logs, name))
    began = time.time()
    free = args.threads
    progress = open(os.path.join(args.logs, "progress.log"), "w")

    def say(text):
        print(text, flush=True)
        progress.write(text + "\n")
        progress.flush()

    def finish(part, status, note=""):
        part.status = status
        part.note = note
        part.end = time.time()
        if part.log:
            part.log.close()
        spent = duration(part.end - part.start) if part.start else "-"
        result = "PASS" if status == 0 else "FAIL"
        say(f"{duration(part.end - began)} {result} {part.name} ({spent}){' ' + note if note else ''}")

    # SCHEDULE
    # Ready parts start in the order given. When the first of them does not fit, a narrower part behind it may
    # start only while the narrower parts running, itself included, leave the waiting part's threads free of them,
    # so that the waiting part starts as soon as the wider parts ahead of it end. A part after one that failed is
    # not run, and fails, since its make would build the failed part's targets again beside other parts that read
    # them.
    try:
        while not all(part.done for part in parts):
            waiting = None
            for part in parts:
                if part.done or part.process:
                    continue
                failed = [name for name in part.after if names[name].done and names[name].status != 0]
                if failed:
                    finish(part, 1, f"not run: {', '.join(failed)} failed")
                    continue
                if not all(names[name].done for name in part.after):
                    continue
                if waiting is None and part.threads > free:
                    waiting = part
                    continue
                if waiting is not None:
                    narrow = sum(other.threads for other in parts
                                 if other.process and not other.done and other.threads < waiting.threads)
                    if (part.threads >= waiting.threads or part.threads > free
                            or narrow + part.threads > args.threads - waiting.threads):
                        continue
                part.log = open(os.path.join(args.logs, part.name + ".log"), "w")
                part.log.write(f"$ {part.command}\n")
                part.log.flush()
                part.start = time.time()
                part.process = subprocess.Popen(["bash", "-c", part.command], stdout=part.log,
                                                stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
                free -= part.threads
                say(f"{duration(part.start - began)} start {part.name} (threads {part.threads}, "
                    f"{args.threads - free} of {args.threads} in use)")
            for part in parts:
                if part.process and not part.done:
                    status = part.process.poll()
                    if status is not None:
                        free += part.threads
                        finish(part, status, "" if status == 0 else f"exit {status}")
            time.sleep(1)
    except KeyboardInterrupt:
        for part in parts:
            if part.process and not part.done:
                part.process.terminate()
        say("stopped")
        return 130

    # SUMMARY
    lines = []
    for part in parts:
        spent = duration(part.end - part.start) if part.start else "-"
        started = duration(part.start - began) if part.start else "-"
        text = verdict(part) if part.start else ""
        note = "; ".join(item for item in (part.note, text) if item)
        lines.append(f"{'PASS' if part.status == 0 else 'FAIL'} {part.name:<22} start {started} took {spent}"
                     f"{'  ' + note if note else ''}")
    passed = sum(part.status == 0 for part in parts)
    lines.append(f"{passed} passed, {len(parts) - passed} failed")
    lines.append(f"elapsed {duration(time.time() - began)} on a budget of {args.threads} threads")
    with open(os.path.join(args.logs, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    say("\n".join(lines))
    progress.close()
    return 0 if passed == len(parts) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time

TABLE = "tests/planted/table.txt"
CHECKS = "tests/ci_checks.txt"

# FIXED OPERATOR LIST
RTL_OPERATORS = {
    "eq_ne": [(r"==", "!="), (r"!=", "==")],
    "and_or": [(r"&&", "||"), (r"\|\|", "&&")],
    "plus_minus": [(r" \+ ", " - "), (r" - ", " + ")],
    "const_inc": [(r"(?<![\w'.\[:])([1-9][0-9]?)(?![\w'.:\]])", None)],
    "bit_flip": [(r"1'b0", "1'b1"), (r"1'b1", "1'b0")],
    "bitwise_and_or": [(r" & ", " | "), (r" \| ", " & ")],
}
LPF_OPERATORS = {
    "lpf_iotype": [(r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS33"), (r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVDS")],
    "lpf_site": [(r'SITE "([A-Z]+)([0-9]+)"', None)],
    "lpf_freq": [(r"FREQUENCY (PORT|NET) (\S+) ([0-9.]+) MHZ", None)],
}


def operators_for(path):
    return LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS


def apply_operator(path, line, operator):
    for pattern, replacement in operators_for(path)[operator]:
        match = re.search(pattern, line)
        if not match:
            continue
        if operator == "const_inc":
            value = str(int(match.group(1)) + 1)
            return line[:match.start(1)] + value + line[match.end(1):]
        if operator == "lpf_site":
            number = int(match.group(2))
            site = '%s%d' % (match.group(1), number + 1 if number < 20 else number - 1)
            return line[:match.start()] + 'SITE "%s"' % site + line[match.end():]
        if operator == "lpf_freq":
            value = float(match.group(3)) * 0.5
            return line[:match.start(3)] + ("%.3f" % value) + line[match.end(3):]
        return line[:match.start()] + replacement + line[match.end():]
    return None


def code_part(line):
    return line.split("//")[0]


def candidate_lines(path):
    result = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        text = code_part(line) if path.endswith(".v") else line.split("#")[0]
        if not text.strip() or text.strip().startswith(("module", "input", "output", "parameter", "localparam")):
            continue
        for operator in operators_for(path):
            if apply_operator(path, text, operator) is not None:
                result.append((number, line, operator))
    return result


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    for raw in open(TABLE):
        if raw.startswith("#") or not raw.strip():
            continue
        # The line itself is the last field and may hold a bar of its own.
        fields = [field.strip() for field in raw.rstrip("\n").split("|", 5)]
        if len(fields) != 6:
            raise SystemExit("unparsable table row: %r" % raw)
        rows.append(dict(id=fields[0], file=fields[1], operator=fields[2], checks=fields[3].split(),
                         digest=fields[4], text=fields[5]))
    return rows


def read_equivalent():
    reasons = {}
    path = os.path.join(os.path.dirname(TABLE), "equivalent.txt")
    if os.path.exists(path):
        for raw in open(path):
            if raw.startswith("#") or not raw.strip():
                continue
            fields = [field.strip() for field in raw.split("|", 1)]
            if len(fields) != 2 or not fields[1]:
                raise SystemExit("unparsable equivalence row: %r" % raw)
            reasons[fields[0]] = fields[1]
    return reasons


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()[:12]


# Unit check that exercises each design file, before the top-level smoke run
UNIT_OF = {
    "ring_buffer": "unit_event_builder", "udp_tx": "unit_rgmii_tx",
    "vme_slave": "unit_host_if", "config_shadow": "unit_host_if",
    "crossing_sync": "unit_clocking",
}


# Library tests whose design instantiates each library file. A planted row in one of these files runs only
# those tests of unit_lib, in the order of tb/unit/run_lib_tests.sh. A file not listed here runs them all.
LIB_TESTS = {
    "rtl/lib/tmr_vote.v": ["tmr", "tmr_check*", "table_ram_*", "table_manager_*", "async_fifo_*"],
    "rtl/lib/tmr_reg.v": ["tmr", "tmr_check*", "table_ram_*", "table_manager_*", "async_fifo_*"],
    "rtl/lib/tmr_sync.v": ["tmr", "tmr_check*", "async_fifo_*"],
    "rtl/lib/tmr_reset_sync.v": ["tmr", "tmr_check*"],
    "rtl/lib/tmr_reg_load.v": ["tmr", "tmr_check*"],
    "rtl/lib/tmr_counter.v": ["tmr", "tmr_check*", "table_manager_*"],
    "rtl/lib/secded_enc.v": ["secded_*", "table_ram_latency_*", "table_manager_*"],
    "rtl/lib/secded_dec.v": ["secded_*", "table_ram_*", "table_manager_*"],
    "rtl/lib/table_ram.v": ["table_ram_*", "table_manager_*"],
    "rtl/lib/table_manager.v": ["table_manager_*"],
    "rtl/lib/async_fifo.v": ["async_fifo_*"],
}


# CI splits the library tests over several checks, and a row that names unit_lib runs every one of them.
def check_command(name, command, path):
    if name == "unit_lib" and path in LIB_TESTS:
        return "bash tb/unit/run_lib_tests.sh --only " + " ".join(shlex.quote(test) for test in LIB_TESTS[path])
    if name == "unit_lib":
        return "bash tb/unit/run_lib_tests.sh"
    return command


def default_checks(path):
    if path.endswith(".lpf"):
        return ["pincheck"]
    base = os.path.basename(path)[:-2]
    names = [name for name, _, _ in read_checks()]
    if path.startswith("rtl/lib/"):
        unit = "unit_lib"
    else:
        unit = UNIT_OF.get(base, "unit_" + base)
    return ([unit] if unit in names else []) + ["top_smoke"]


def read_checks():
    checks = []
    for raw in open(CHECKS):
        if raw.startswith("#") or not raw.strip():
            continue
        name, limit, command = [field.strip() for field in raw.split("|", 2)]
        checks.append((name, limit, command))
    return checks


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    taken = {(row["file"], row["digest"]) for row in rows}
    wanted = [("rtl", args.rtl), ("lpf", args.lpf)]
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    new_rows = []
    for kind, count in wanted:
        if kind == "lpf":
            files = ["constraints/ppt.lpf"]
        elif args.files:
            files = sorted(args.files)
        else:
            files = sorted(os.path.join(root, name) for root, _, names in os.walk("rtl")
                           for name in names if name.endswith(".v"))
        pool = []
        for path in files:
            for number, line, operator in candidate_lines(path):
                if (path, digest(line)) not in taken:
                    pool.append((path, number, line, operator))
        for _ in range(count):
            if not pool:
                raise SystemExit("no candidate lines left for " + kind)
            path, number, line, operator = pool.pop(rng.randrange(len(pool)))
            taken.add((path, digest(line)))
            pool = [entry for entry in pool if (entry[0], digest(entry[2])) not in taken]
            new_rows.append("%d | %s | %s | %s | %s | %s" % (
                next_id, path, operator, " ".join(default_checks(path)), digest(line), line.strip()))
            next_id += 1
    fresh = not os.path.exists(TABLE) or os.path.getsize(TABLE) == 0
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "a") as handle:
        if fresh:
            handle.write("# id | file | operator | checks that must fail | line digest | line\n")
        for row in new_rows:
            handle.write(row + "\n")
            print("drawn " + row)


def run(args):
    rows = read_table()
    if not rows:
        print("FAIL planted table is empty")
        return 1
    checks = {name: (limit, command) for name, limit, command in read_checks()}
    # Files not yet added are part of the tree under test as well, so a new check script reaches the copies.
    tracked = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"], capture_output=True,
                             text=True, check=True).stdout.split()
    equivalent = read_equivalent()
    wanted = [row for row in rows if not args.only or row["id"] in args.only]

    # Rows are independent copies of the tree, so they run side by side.
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda row: run_row(row, args, checks, tracked, equivalent), wanted))
    failures = 0
    for lines, failed in results:
        for line in lines:
            print(line)
        failures += failed
    return 1 if failures else 0


def run_row(row, args, checks, tracked, equivalent):
    """Output lines and failure count of one planted row."""
    start = time.time()
    label = "planted_%s %s:%s" % (row["id"], row["file"], row["operator"])
    if row["id"] in equivalent:
        return ["EQUIVALENT %s stays listed, not run: %s" % (label, equivalent[row["id"]])], 0
    if not os.path.exists(row["file"]):
        return ["GONE %s file removed, row leaves the table" % label], 0
    lines = open(row["file"]).read().split("\n")
    hits = [index for index, line in enumerate(lines) if digest(line) == row["digest"]]
    if not hits:
        return ["GONE %s line no longer present, row leaves the table" % label], 0
    index = hits[0]
    source = lines[index]
    text = code_part(source) if row["file"].endswith(".v") else source
    mutated = apply_operator(row["file"], text, row["operator"])
    if mutated is None:
        return ["FAIL %s operator does not apply" % label], 1
    unknown = [name for name in row["checks"] if name not in checks]
    if unknown:
        return ["FAIL %s names unknown check %s" % (label, " ".join(unknown))], 1
    if row["file"].endswith(".v") and "//" in source:
        mutated += "//" + source.split("//", 1)[1]

    logs = os.path.abspath(os.path.join("build", "planted", "logs"))
    os.makedirs(logs, exist_ok=True)
    work = os.path.abspath(os.path.join("build", "planted", row["id"]))
    shutil.rmtree(work, ignore_errors=True)
    for path in tracked:
        target = os.path.join(work, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isfile(path):
            shutil.copy2(path, target)
    # Same folders as tests/run_ci.sh makes, so a check does not fail for want of one
    os.makedirs(os.path.join(work, "build", "ci"), exist_ok=True)
    lines[index] = mutated
    with open(os.path.join(work, row["file"]), "w") as handle:
        handle.write("\n".join(lines))

    caught = None
    undecided = []
    done = []
    for name in row["checks"]:
        run_after(name, row, checks, work, logs, done)
        limit, command = checks[name]
        status, output = run_check(check_command(name, command, row["file"]), float(limit), work)
        with open(os.path.join(logs, "%s_%s.log" % (row["id"], name)), "w") as handle:
            handle.write(output)
        outcome, detail = judge(status, output)
        if outcome == "caught":
            caught = (name, detail)
            break
        if outcome != "passed":
            undecided.append("%s %s" % (name, detail))
    if not args.keep:
        shutil.rmtree(work, ignore_errors=True)
    took = "%.0f s" % (time.time() - start)
    if caught:
        return ["PASS %s caught by %s in %s: %s" % (label, caught[0], took, caught[1])], 0
    if undecided:
        return ["FAIL %s undecided after %s, no check gave its own verdict: %s" % (label, took, "; ".join(undecided))], 1
    return ["FAIL %s not caught by %s" % (label, " ".join(row["checks"]))], 1


# A check that reads another's output names it with tests/ci_after.sh. The copy runs those checks to their end
# first and leaves their status where tests/run_ci.sh would, so the check reads the mutant's own outputs.
AFTER = re.compile(r"tests/ci_after\.sh((?: +\w+)+)")


def run_after(name, row, checks, work, logs, done):
    match = AFTER.search(checks[name][1])
    for other in match.group(1).split() if match else []:
        if other in done or other not in checks:
            continue
        run_after(other, row, checks, work, logs, done)
        limit, command = checks[other]
        status, output = run_check(check_command(other, command, row["file"]), float(limit), work, stop=False)
        with open(os.path.join(logs, "%s_%s.log" % (row["id"], other)), "w") as handle:
            handle.write(output)
        with open(os.path.join(work, "build", "ci", other + ".status"), "w") as handle:
            handle.write("%d 0\n" % status)
        done.append(other)
    with open(os.path.join(work, "build", "ci", "selected"), "w") as handle:
        handle.write("".join(other + "\n" for other in done + [name]))


def run_check(command, limit, folder, stop=True):
    """Exit status and output of one check. The check is stopped at its first verdict line, which already
    decides the row, unless stop is false, and after its time limit, which gives status 124 as timeout(1)
    does."""
    process = subprocess.Popen(["bash", "-c", command], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    lines = []
    stopped = threading.Event()

    def read():
        for line in process.stdout:
            lines.append(line)
            if stop and VERDICT.match(line) and not NOT_VERDICT.search(line):
                stopped.set()
                break
        stopped.set()

    reader = threading.Thread(target=read, daemon=True)
    reader.start()
    timed_out = not stopped.wait(limit)
    if process.poll() is None:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    status = process.wait()
    reader.join(5)
    if timed_out:
        status = 124
    return status, "".join(lines)


# VERDICTS
# A mutant is caught only by a check that printed its own verdict line. A time-out, a crash, a build
# failure or a bad exit without such a line leaves the mutant undecided. A verdict printed before a later
# time-out or crash in the same check still counts, because the check had judged the design by then.
VERDICT = re.compile(r"^\s*(FAIL|MISMATCH)\b")
NOT_VERDICT = re.compile(r"time-?out|time limit|timed out|no result|simulator exit|does not (compile|build)|"
                         r"no such|cannot (open|read)|can't read|not found|no \+vectors|missing or short|"
                         r"malformed|unknown line|\(status -?\d+, see ", re.IGNORECASE)
CRASH = re.compile(r"Segmentation fault|core dumped|Internal error|VVP ERROR|Traceback \(most recent|"
                   r"Assertion .* failed|%Error|syntax error|: error:|ERROR: ", re.IGNORECASE)
TIMEOUT_STATUS = (124, 137)


def judge(status, output):
    verdicts = [line.strip() for line in output.split("\n")
                if VERDICT.match(line) and not NOT_VERDICT.search(line)]
    if verdicts:
        return "caught", verdicts[0][:200]
    # A unified diff against a generated file is that check's verdict.
    if status not in TIMEOUT_STATUS and status != 0 and re.search(r"^--- .*\n\+\+\+ .*\n@@ ", output, re.MULTILINE):
        changed = [line for line in output.split("\n") if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        return "caught", "differs from its generated file: %s" % (changed[0][:160] if changed else "?")
    if status in TIMEOUT_STATUS:
        return "undecided", "timed out (exit %d)" % status
    if status < 0 or status > 128:
        return "undecided", "crashed (exit %d)" % status
    crash = CRASH.search(output)
    if crash:
        line = output[output.rfind("\n", 0, crash.start()) + 1:].split("\n", 1)[0].strip()
        return "undecided", "tool error or crash: %s" % line[:160]
    if status != 0:
        return "undecided", "exit %d without a verdict" % status
    return "passed", ""


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    parser_draw = sub.add_parser("draw")
    parser_draw.add_argument("--seed", type=int, required=True)
    parser_draw.add_argument("--rtl", type=int, default=2)
    parser_draw.add_argument("--lpf", type=int, default=1)
    parser_draw.add_argument("--files", nargs="*", help="draw the RTL lines from these files only")
    parser_run = sub.add_parser("run")
    parser_run.add_argument("--only", nargs="*")
    parser_run.add_argument("--keep", action="store_true")
    parser_run.add_argument("--jobs", type=int, default=int(os.environ.get("PLANTED_JOBS", "3")),
                            help="rows run side by side (PLANTED_JOBS, default 3)")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "crossing_report")
REPORT = os.path.join(ROOT, "scripts", "crossing_report.py")
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]


class TestError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except (OSError, subprocess.TimeoutExpired) as error:
        raise TestError(f"{command[0]} did not run: {error}")
    if result.returncode != 0:
        raise TestError(f"{command[0]} failed with {result.returncode}, see {log}")


def build(work, name, source, defines=(), place=True):
    prefix = os.path.join(work, name)
    flags = " ".join(f"-D{define}" for define in defines)
    run(["yosys", "-q", "-p", f"read_verilog {flags} {source}; synth_ecp5 -top crossing_demo -json {prefix}.json"],
        prefix + "_synth.log", 600)
    command = ["nextpnr-ecp5"] + DEVICE + [
        "--json", prefix + ".json", "--lpf", os.path.join(CASE, "design.lpf"), "--seed", "1",
        "--write", prefix + "_routed.json", "--sdf", prefix + ".sdf",
        "--report", prefix + "_report.json", "--detailed-timing-report", "--log", prefix + "_pnr.log"]
    if place:
        command += ["--pre-place", os.path.join(CASE, "place.py")]
    run(command, prefix + "_pnr.out", 900)
    return {"netlist": prefix + "_routed.json", "sdf": prefix + ".sdf", "report": prefix + "_report.json",
            "synth": prefix + ".json"}


def report(files, crossings):
    command = [sys.executable, REPORT, "--netlist", files["netlist"], "--sdf", files["sdf"],
               "--report", files["report"], "--crossings", crossings]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    return result.returncode, result.stdout + result.stderr


def edit(text, old, new):
    if old not in text:
        raise TestError(f"the plant cannot be applied, '{old}' is not in the list")
    return text.replace(old, new, 1)


def main():
    parser = argparse.ArgumentParser(description="Test the crossing report on a small routed design.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "test_crossing_report"))
    args = parser.parse_args()

    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            print(f"FAIL test_crossing_report: {tool} is not installed")
            return 1
    build_dir = os.path.join(ROOT, "build")
    if os.path.islink(build_dir) and not os.path.exists(build_dir):
        os.makedirs(os.readlink(build_dir))
    os.makedirs(args.work, exist_ok=True)

    with open(os.path.join(CASE, "crossings.txt")) as handle:
        good_list = handle.read()
    design = os.path.join(CASE, "design.v")

    try:
        base = build(args.work, "base", design)
        planted = build(args.work, "planted", design, defines=["PLANT_UNLISTED"])
        single = build(args.work, "single", os.path.join(CASE, "single_clock.v"), place=False)
        one_stage = build(args.work, "one_stage", os.path.join(CASE, "one_stage.v"), place=False)
    except TestError as error:
        print(f"FAIL test_crossing_report: {error}")
        return 1

    # PLANTS
    # Each entry: name, list text, inputs, expected exit codes, and the text (or every text of a tuple)
    # that one line of the output must contain
    cases = [("good list on the routed design", good_list, base, (0,), "PASS crossing_report")]
    list_plants = [
        ("row removed", "cross vtx80 core120 holding 4*vco -2*vco\n", "",
         "have no row in the list"),
        ("block RAM crossing without a row", "cross vtx80 core120 memory - -\n", "",
         "FAIL vtx80 -> core120: 1 crossings have no row"),
        ("latest bound below the routed delay", "cross vtx80 core120 holding 4*vco", "cross vtx80 core120 holding 1.0",
         "FAIL vtx80 -> core120 holding"),
        ("divider started on the coincident edge", "holding xing40/2 -xing40/2", "holding xing40/2 0",
         "FAIL core120 -> tx_sclk holding"),
        ("STOP stage taken later than the edge budget", "divider-stop vco -vco", "divider-stop 0.5 -vco",
         "FAIL core120 -> tx_edge_fabric:fall divider-stop"),
        ("STOP route longer than the edge period", "divider-stop tx_edge 0", "divider-stop 1.0 0",
         "FAIL tx_edge_fabric:fall -> tx_edge:fall divider-stop"),
        ("edge clock on its primary clock without a row of its own",
         "clock tx_edge_fabric xing40/6 0 0.5 edge_fabric\n", "clock tx_edge_fabric xing40/6 0 0.5\n",
         "FAIL tx_edge_fabric:fall -> tx_edge:fall divider-stop: no crossing"),
        ("PLL phase other than the one assumed", "require pll CLKOS2_CPHASE 5", "require pll CLKOS2_CPHASE 6",
         "the bounds assume 6"),
        ("row without a crossing", "# HOST125\n", "# HOST125\ncross vtx80 host125 sync host125 -\n",
         "no crossing in the design"),
        ("row naming an undeclared clock", "clock host125 8.000 0 0.5 osc125\n", "",
         "unknown clock host125"),
        ("unparsable bound", "divider-reset 16*core120 -", "divider-reset 16*core120+soon -",
         "unknown name soon"),
        ("synchronizer fed by logic of several registers", "cross vtx80 core120 holding", "cross vtx80 core120 sync",
         "see more than 1 source register"),
        ("reset row on data pins", "cross core120 tx_sclk holding xing40/2 -xing40/2 to=out_data*",
         "cross core120 tx_sclk reset - - to=out_data*", "which a reset row does not take"),
        ("clock period other than the constraint", "clock core120 xing40/3 0 0.5", "clock core120 8.0 0 0.5",
         "the list gives 8.000 ns"),
        ("holding register taken for a synchronizer", "cross host125 core120 stable 8*core120 -8*core120 to=setting_core*",
         "cross host125 core120 sync core120 - to=setting_core*",
         ("FAIL host125 -> core120 sync to=setting_core*", "first stages have no second stage of their own")),
        ("deskew row without an earliest bound", "cross vtx80 core120 holding 4*vco -2*vco",
         "cross vtx80 core120 deskew 4*vco -", "a deskew row needs an earliest bound"),
        ("deskew row on reset pins", "cross core120 tx_sclk reset - - to=tx_reset*",
         "cross core120 tx_sclk deskew xing40 -xing40 to=tx_reset*", "which a deskew row does not take"),
        ("deskew row whose window the routed delay leaves", "cross vtx80 core120 holding 4*vco -2*vco",
         "cross vtx80 core120 deskew 4*vco 0.5", ("FAIL vtx80 -> core120 deskew", "< 0.500")),
    ]
    try:
        for name, old, new, expected in list_plants:
            cases.append((name, edit(good_list, old, new), base, (1, 2), expected))
        cases.append(("deskew row inside its window", edit(good_list, "cross vtx80 core120 holding 4*vco -2*vco",
                                                           "cross vtx80 core120 deskew 4*vco -2*vco"),
                      base, (0,), "PASS vtx80 -> core120 deskew: 48 crossings"))
    except TestError as error:
        print(f"FAIL test_crossing_report: {error}")
        return 1
    without_host = "".join(line for line in good_list.splitlines(True) if "host125" not in line)
    cases.append(("clock domain without a clock row", without_host, base, (1,), "has no clock row"))

    def variant(**changes):
        files = dict(base)
        files.update(changes)
        return files

    truncated = os.path.join(args.work, "truncated.sdf")
    with open(base["sdf"]) as handle:
        text = handle.read()
    with open(truncated, "w") as handle:
        handle.write(text[:len(text) // 2])

    with open(base["report"]) as handle:
        timing = json.load(handle)
    endpoint = timing["detailed_net_timings"][0]["endpoints"][0]
    endpoint["delay"][1] += 0.1
    shifted = os.path.join(args.work, "shifted_report.json")
    with open(shifted, "w") as handle:
        json.dump(timing, handle)
    del timing["detailed_net_timings"]
    bare = os.path.join(args.work, "bare_report.json")
    with open(bare, "w") as handle:
        json.dump(timing, handle)

    cases += [
        ("truncated SDF", good_list, variant(sdf=truncated), (2,), "truncated"),
        ("SDF of another run", good_list, variant(sdf=planted["sdf"]), (2,), "disagree"),
        ("arrival changed in nextpnr's report", good_list, variant(report=shifted), (1,),
         "FAIL nextpnr cross-check"),
        ("report without detailed net timings", good_list, variant(report=bare), (2,),
         "no detailed_net_timings"),
        ("netlist before placement", good_list, variant(netlist=base["synth"]), (2,), "no placement"),
        ("design without a crossing", good_list, single, (1,), "no clock crossing"),
        ("crossing without a row in the design", good_list, planted, (1,), "FAIL core120 -> vtx80"),
    ]

    # A first stage without a second stage of its own fails its sync row, beside a good chain that passes.
    with open(os.path.join(CASE, "one_stage.txt")) as handle:
        one_stage_list = handle.read()
    cases += [
        ("synchronizer of a single flop", one_stage_list, one_stage, (1,),
         ("FAIL xing -> host125 sync to=lone_sync*", "1 first stages have no second stage of their own",
          "which is not the data input of a flip-flop")),
        ("first stage with a second load", one_stage_list, one_stage, (1,),
         ("FAIL xing -> host125 sync to=shared_sync*", "1 first stages have no second stage of their own",
          ".Q drives 2 loads")),
        ("flag taken on the enable of the first stage", one_stage_list, one_stage, (1,),
         ("FAIL xing -> host125 sync to=gated_sync*", ".CE is not the data input of a flip-flop")),
        ("second stage on the other edge", one_stage_list, one_stage, (1,),
         ("FAIL xing -> host125 sync to=turned_sync*", "which runs on host125:fall, not host125")),
        ("two-stage synchronizer beside them", one_stage_list, one_stage, (1,),
         "PASS xing -> host125 sync to=good_sync*: 1 crossings"),
    ]

    failures = 0
    for number, (name, list_text, files, codes, expected) in enumerate(cases):
        crossings = os.path.join(args.work, f"crossings_{number:02d}.txt")
        with open(crossings, "w") as handle:
            handle.write(list_text)
        code, output = report(files, crossings)
        with open(os.path.join(args.work, f"report_{number:02d}.txt"), "w") as handle:
            handle.write(output)
        texts = (expected,) if isinstance(expected, str) else expected
        lines = [line for line in output.splitlines() if all(text in line for text in texts)]
        if code in codes and lines:
            print(f"PASS {name}: exit {code}, {lines[0].strip()[:150]}")
        else:
            failures += 1
            print(f"FAIL {name}: exit {code}, expected {codes} and a line with "
                  f"{' and '.join(repr(text) for text in texts)} (output in report_{number:02d}.txt)")

    if failures:
        print(f"FAIL test_crossing_report: {failures} of {len(cases)} cases")
        return 1
    print(f"PASS test_crossing_report: {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SRAMS = 8
SRAM_NAMES = [f"u_line_{k}" for k in range(6)] + [f"u_bank_{k}" for k in range(2)]
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TEST = "bist"
PERIOD_NS = 8.33
BUILD_SECONDS = 1800
RUN_SECONDS = {"rtl": 60, "synth": 300, "final": 300}
PROBLEMS_SHOWN = 6

kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram_models = [kit / f"sg13g2_sram/verilog/{MACRO}.v",
               kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
root = Path(__file__).resolve().parent.parent
own_bench = [root / "tb/cre_sram_stuck_bit.sv", root / "tb/cre_bist_fault_monitor.sv"]


class Failure(Exception):
    pass


# FAULT PLAN
# The bist run makes seven BIST requests. SRAMs 0, 2, 4 and 6 get the fault
# in BIST runs 1, 3, 5 and 7, SRAMs 1, 3, 5 and 7 in runs 2, 4 and 6, so every
# run is seen failing, and a failed run is followed by a clean one, which must
# report 0 again. The stuck bit falls in byte lane k of SRAM k, at 1 for even
# SRAMs and 0 for odd ones.
def fault_plan(sram):
    return {"bit": 9 * sram, "value": 1 - sram % 2, "passes": 0x55 if sram % 2 == 0 else 0x2A}


# CELL MODELS FROM LIBERTY
# Zero-delay models of the cells that a netlist uses, written from the
# functions, ff groups, latch groups and state tables of the kit's Liberty.
# Anything else in a cell stops the run.
def liberty_cell(text, name):
    start = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text, re.M)
    if not start:
        raise Failure(f"cell {name} is not in {liberty}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return parse_group(text[start.end():index])
    raise Failure(f"cell {name} does not end in {liberty}")


def parse_group(body):
    """Attributes and subgroups of one Liberty group, test_cell left out."""
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', body)
    group = {"attributes": {}, "groups": []}
    stack = [group]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1]["attributes"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            close = tokens.index(")", position)
            arguments = [argument.strip('"') for argument in tokens[position + 2:close] if argument != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                child = {"kind": token, "arguments": arguments, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(child)
                stack.append(child)
                position = close + 2
            else:
                stack[-1]["attributes"][token] = " ".join(arguments)
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        raise Failure(f"cannot read Liberty near '{' '.join(tokens[position:position + 6])}'")
    return group


def expression(function, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()]|\S", function)
    parts = []
    operand_last = False
    for token in tokens:
        if token in names or token in ("0", "1"):
            if operand_last:
                raise Failure(f"implicit AND in '{function}'")
            parts.append({"0": "1'b0", "1": "1'b1"}.get(token, token))
            operand_last = True
        elif token in "!*+^&|()":
            parts.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
            operand_last = token == ")"
        else:
            raise Failure(f"cannot translate '{token}' in '{function}'")
    return " ".join(parts)


def edge_of(condition, names):
    inverted = re.fullmatch(r"!\s*\(?\s*(\w+)\s*\)?", condition)
    if inverted and inverted.group(1) in names:
        return f"negedge {inverted.group(1)}"
    if condition in names:
        return f"posedge {condition}"
    raise Failure(f"cannot take an edge of '{condition}'")


def cell_model(name, cell):
    pins = {group["arguments"][0]: group for group in cell["groups"] if group["kind"] == "pin"}
    for pin, group in pins.items():
        direction = group["attributes"].get("direction", "").strip('"')
        if direction not in ("input", "output", "internal") or "three_state" in group["attributes"]:
            raise Failure(f"{name}: pin {pin} is {direction or 'without direction'}, not supported")
    inputs = [pin for pin, group in pins.items() if group["attributes"].get("direction") == "input"]
    outputs = [pin for pin, group in pins.items() if group["attributes"].get("direction") == "output"]
    states = []
    body = []
    for group in cell["groups"]:
        kind = group["kind"]
        attributes = group["attributes"]
        if kind in ("ff", "latch"):
            state, inverse = group["arguments"]
            states += [state, inverse]
            names = set(inputs) | {state}
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if clear and preset:
                raise Failure(f"{name} has both clear and preset")
            reset = clear or preset
            reset_value = "1'b0" if clear else "1'b1"
            body.append(f"  logic {state};")
            body.append(f"  wire {inverse} = ~{state};")
            if kind == "ff":
                events = [edge_of(attributes["clocked_on"], names)]
                if reset:
                    events.append(edge_of(reset, names))
                update = f"{state} <= {expression(attributes['next_state'], names)};"
                if reset:
                    update = f"if ({expression(reset, names)}) {state} <= {reset_value}; else {update}"
                body.append(f"  always_ff @({' or '.join(events)}) {update}")
            else:
                update = (f"if ({expression(attributes['enable'], names)}) "
                          f"{state} = {expression(attributes['data_in'], names)};")
                if reset:
                    update = f"if ({expression(reset, names)}) {state} = {reset_value}; else {update}"
                body.append(f"  always_latch {update}")
        elif kind == "statetable":
            columns = group["arguments"][0].split()
            state = group["arguments"][1]
            states.append(state)
            body.append(f"  logic {state};")
            branches = []
            for row in attributes["table"].split(","):
                fields = [field.split() for field in row.split(":")]
                if len(fields) != 3 or len(fields[0]) != len(columns) or fields[1] != ["-"]:
                    raise Failure(f"cannot read the state table of {name}")
                terms = []
                for column, level in zip(columns, fields[0]):
                    if level not in ("H", "L", "-"):
                        raise Failure(f"{name}: state table level {level} is not supported")
                    if level != "-":
                        terms.append(column if level == "H" else f"~{column}")
                condition = " & ".join(terms) if terms else "1'b1"
                next_value = fields[2][0]
                action = {"H": f"{state} = 1'b1;", "L": f"{state} = 1'b0;", "N": ";"}.get(next_value)
                if action is None:
                    raise Failure(f"{name}: state table value {next_value} is not supported")
                branches.append(f"if ({condition}) {action}")
            body.append("  always_latch " + " else ".join(branches))
        elif kind not in ("pin", "leakage_power", "pg_pin", "test_cell"):
            raise Failure(f"{name}: Liberty group {kind} is not supported")
    names = set(inputs) | set(states) | {pin for pin, group in pins.items()
                                         if group["attributes"].get("direction") == "internal"}
    for pin in outputs:
        attributes = pins[pin]["attributes"]
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise Failure(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {expression(function, names)};")
    ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin in outputs]
    return "\n".join([f"module {name} ({', '.join(ports)});", *body, "endmodule", ""])


def alias(cell):
    """Input pin (or constant) and output pin of a buffer, delay or tie cell."""
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    inputs = [pin["arguments"][0] for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    if len(outputs) != 1 or len(inputs) > 1:
        return None
    function = outputs[0]["attributes"].get("function", "").strip("() ")
    if inputs and function == inputs[0]:
        return inputs[0], outputs[0]["arguments"][0]
    if not inputs and function in ("0", "1"):
        return "1'b" + function, outputs[0]["arguments"][0]
    return None


# NET ALIASES
# At zero delay a buffer or delay cell only renames its net, and a tie cell
# gives a constant. The final netlist has a tie cell for the reset pin of
# each flop without a reset, and Verilator keeps each such net as a trigger
# of its own, over 5,000 of them, which made a run 18 times slower than on
# the synthesized netlist. Their outputs are therefore replaced by their
# inputs or constants in a copy of the netlist, except where the output is a
# port.
NET = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?"


def collapse_aliases(text, aliases):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    ports = {port.strip() for port in header.group(1).split(",")}
    source = {}
    spans = []
    for match in instance.finditer(text):
        if match.group(1) not in aliases:
            continue
        pin_in, pin_out = aliases[match.group(1)]
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        driven = pins.get(pin_out, "")
        driver = pin_in if pin_in.startswith("1'b") else pins.get(pin_in)
        if not driven or not driver or re.sub(r"\[\d+\]$", "", driven) in ports:
            continue
        source[driven] = driver
        spans.append(match.span())

    def root(net):
        seen = 0
        while net in source:
            net = source[net]
            seen += 1
            if seen > len(source):
                raise Failure(f"buffers in a loop at {net}")
        return net

    def rename(match):
        net = match.group(0)
        name = net.strip()
        if name not in source:
            return net
        new = root(name)
        return new + " " if new.startswith("\\") else new

    def connections(match):
        return match.group(1) + re.sub(NET, rename, match.group(2)) + ")"

    pieces = []
    last = 0
    for start, end in spans:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    text = re.sub(r"(\.\w+\s*\()([^()]*)\)", connections, text)
    text = re.sub(r"(\bassign\s+(?:" + NET + r")\s*=)([^;]*;)",
                  lambda match: match.group(1) + re.sub(NET, rename, match.group(2)), text)
    return text, len(spans)


def prepare_netlist(netlist, folder):
    text = netlist.read_text()
    used = sorted(set(re.findall(r"^\s*(sg13g2_\w+)\s", text, re.M)))
    if not used:
        raise Failure(f"no kit cells in {netlist}")
    library = liberty.read_text()
    cells = {name: liberty_cell(library, name) for name in used}
    models = ["`timescale 1ns/1ps", "// written by scripts/bist_fault.py from " + liberty.name, ""]
    models += [cell_model(name, cell) for name, cell in cells.items()]
    (folder / "cells.v").write_text("\n".join(models))
    aliases = {name: alias(cell) for name, cell in cells.items() if alias(cell)}
    text, collapsed = collapse_aliases(text, aliases)
    (folder / "netlist.v").write_text(text)
    return len(used), collapsed


# BUILD
def build(level, tree, netlist, work, jobs):
    folder = work / level
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((tree / "design.json").read_text())
    bench = [str((tree / name).resolve()) for name in design["bench"]["files"]]
    if level == "rtl":
        kit_cells = kit / "sg13g2_stdcell/verilog"
        sources = [str((tree / name).resolve()) for name in design["files"]]
        sources += [str(kit_cells / "sg13g2_udp.v"), str(kit_cells / "sg13g2_stdcell.v")]
    else:
        if not netlist.is_file():
            raise Failure(f"no netlist {netlist}")
        cells, collapsed = prepare_netlist(netlist, folder)
        print(f"{level}: {netlist}, {cells} cell types modelled from {liberty.name}, "
              f"{collapsed} buffer, delay and tie cells replaced by their input or constant")
        sources = [str((folder / "netlist.v").resolve()), str((folder / "cells.v").resolve())]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-j", str(jobs), "--top-module", design["bench"]["top"],
               "-Mdir", str(folder / "obj"), "-o", "bench",
               *bench, *map(str, own_bench), *sources, *map(str, sram_models)]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"{level}: build timed out after {BUILD_SECONDS} s")
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (folder / "obj/bench").is_file():
        raise Failure(f"{level}: build failed, see {folder}/build.log")
    print(f"{level}: built in {time.time() - started:.0f} s")
    return folder / "obj/bench"


# JUDGEMENT
# The monitor (tb/cre_bist_fault_monitor.sv) judges each BIST run: bist_fail
# must be exactly the stuck SRAM's bit after a run with the fault and 0 after
# one without, never set while bist_done is low, held while bist_done stays
# high, and an output frame must follow the last failed run. Its verdict is
# the line BIST FAULT MONITOR PASS.
#
# The frozen bench checks that bist_fail stays 0. For each BIST run that ends
# with a flag it prints one line 'FAIL edge E: bist_fail is XX', where E is
# the edge that raised bist_done and XX the flag, and it ends with 'BENCH FAIL
# N failures'. Those lines, and only those, are expected: every other FAIL
# line (a frame against the model, error pulses, frame counts, latency)
# fails the run. A bench that takes the flag as expected and prints no such
# line must end with BENCH PASS.
def judge(sram, output):
    lines = output.splitlines()
    problems = []
    monitor = [line for line in lines if line.startswith("BIST FAULT MONITOR ")]
    if not monitor:
        problems.append("no verdict from the monitor")
    elif not monitor[-1].startswith("BIST FAULT MONITOR PASS"):
        problems.append(monitor[-1])
    problems += [line for line in lines if line.startswith("BIST FAULT FAIL")]

    runs = []
    for line in lines:
        done = re.match(r"BIST FAULT run (\d+) done at edge (\d+): bist_fail (\w+), fault ([01])", line)
        if done:
            runs.append((int(done.group(1)), int(done.group(2)), done.group(3), done.group(4) == "1"))
    if not runs:
        problems.append("no BIST run finished")

    # fault placement
    stuck = [line for line in lines if line.startswith("STUCK BIT sram")]
    if sram is None:
        if stuck or any(on for _, _, _, on in runs):
            problems.append("a fault was held in the run without one")
    else:
        plan = fault_plan(sram)
        name = SRAM_NAMES[sram]
        if len(stuck) != 1:
            problems.append(f"{len(stuck)} SRAMs took the fault")
        elif not re.search(re.escape(name.rsplit("_", 1)[0]) + r"[_\[]" + name[-1] + r"\b", stuck[0]):
            problems.append(f"the fault went to {stuck[0].split(' on ')[-1]}, not {name}")
        for number, _, _, on in runs:
            if on != bool(plan["passes"] >> (number - 1) & 1):
                problems.append(f"BIST run {number} had the fault {'on' if on else 'off'}, planned the reverse")

    # bench lines
    flag = "" if sram is None else f"{1 << sram:02x}"
    expected = {(edge, flag) for _, edge, _, on in runs if on}
    bench_fails = [line for line in lines if line.startswith("FAIL ")]
    seen = set()
    for line in bench_fails:
        reported = re.fullmatch(r"FAIL edge (\d+): bist_fail is (\w+)", line)
        if reported and (int(reported.group(1)), reported.group(2)) in expected:
            seen.add((int(reported.group(1)), reported.group(2)))
        else:
            problems.append(f"bench: {line}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        problems.append("no bench verdict")
    elif bench_fails and verdicts[-1] != f"BENCH FAIL {len(bench_fails)} failures":
        problems.append(f"bench: {verdicts[-1]}")
    elif not bench_fails and verdicts[-1] != "BENCH PASS":
        problems.append(f"bench: {verdicts[-1]}")
    if seen and seen != expected:
        problems.append("the bench reported only some of the flagged BIST runs")

    failed = sum(1 for _, _, flags, _ in runs if flags != "00")
    return problems, f"{len(runs)} runs, {failed} flagged"


def simulate(binary, level, sram, tree, work, timeout):
    label = "clean" if sram is None else f"sram{sram}"
    log = work / level / f"{label}.log"
    arguments = [str(binary.resolve()), f"+test={TEST}", f"+period_ns={PERIOD_NS}"]
    if sram is not None:
        plan = fault_plan(sram)
        arguments += [f"+stuck_sram={sram}", f"+stuck_bit={plan['bit']}", f"+stuck_value={plan['value']}",
                      f"+stuck_passes={plan['passes']:x}"]
    (work / level / f"{label}.cmd").write_text(f"cd {tree.resolve()} && {' '.join(arguments)}\n")
    started = time.time()
    try:
        result = subprocess.run(arguments, cwd=tree, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        if result.returncode != 0:
            output += f"\nexit code {result.returncode}"
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else expired.stdout or ""
        output += f"\ntimed out after {timeout} s"
    seconds = time.time() - started
    log.write_text(output)
    problems, summary = judge(sram, output)
    ending = output.splitlines()[-1] if output else "no output"
    if ending.startswith(("timed out", "exit code", "no output")):
        problems.insert(0, ending)
    return level, sram, problems, summary, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default="rtl synth final")
    parser.add_argument("--srams", default=" ".join(str(sram) for sram in range(SRAMS)))
    parser.add_argument("--tree", default=".", help="source tree of RTL, bench and cases")
    parser.add_argument("--synth", default="build/cre/1_synth.v")
    parser.add_argument("--final", default="build/cre/6_final.v")
    parser.add_argument("--work", help="default build/bist_fault/frozen, or named after the tree")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    levels = options.levels.replace(",", " ").split()
    srams = [int(sram) for sram in options.srams.replace(",", " ").split()]
    tree = Path(options.tree)
    label = "frozen" if tree.resolve() == Path.cwd() else re.sub(r"\W+", "_", options.tree).strip("_")
    work = Path(options.work or f"build/bist_fault/{label}")
    netlists = {"rtl": None, "synth": Path(options.synth), "final": Path(options.final)}
    for level in levels:
        if level not in netlists:
            print(f"BIST FAULT FAIL unknown level {level}")
            return 1
    if not srams or any(sram not in range(SRAMS) for sram in srams):
        print(f"BIST FAULT FAIL SRAMs are 0 to {SRAMS - 1}")
        return 1
    if not (tree / "tests/cases" / f"{TEST}.events").is_file():
        print(f"BIST FAULT FAIL no tests/cases/{TEST}.events in {tree}")
        return 1
    print(f"bench and RTL from {tree.resolve()}, runs in {work}")

    results = []
    binaries = {}
    for level in levels:
        try:
            binaries[level] = build(level, tree, netlists[level], work, options.jobs)
        except Failure as failure:
            print(failure)
            results += [(level, sram, [str(failure)], "not run", 0.0) for sram in [None, *srams]]

    jobs = [(level, sram) for level in binaries for sram in [None, *srams]]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(simulate, binaries[level], level, sram, tree, work, RUN_SECONDS[level])
                   for level, sram in jobs]
        results += [future.result() for future in futures]

    # REPORT
    failed = 0
    for level, sram, problems, summary, seconds in results:
        if sram is None:
            name = "clean"
        else:
            plan = fault_plan(sram)
            name = f"sram {sram} {SRAM_NAMES[sram]} bit {plan['bit']} at {plan['value']}"
        verdict = "pass" if not problems else "FAIL"
        print(f"{level:6} {name:32} {verdict:5} {summary}, {seconds:.0f} s")
        for problem in problems[:PROBLEMS_SHOWN]:
            print(f"       {problem}")
        if len(problems) > PROBLEMS_SHOWN:
            label = "clean" if sram is None else f"sram{sram}"
            print(f"       and {len(problems) - PROBLEMS_SHOWN} more, see {work / level / label}.log")
        failed += bool(problems)
    total = len(results)
    print(f"BIST FAULT {'PASS' if failed == 0 else 'FAIL'} {total - failed} of {total} runs passed"
          f" ({', '.join(levels)}; bench from {tree})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

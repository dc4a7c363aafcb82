import json
import re
import sys
from pathlib import Path

work = Path(sys.argv[1])
expected_file = Path(sys.argv[2])
report_file = Path(sys.argv[3])
gate = sys.argv[4]

lines = []
findings = []


def say(text):
    print(text)
    lines.append(text)


def finish(summary):
    for finding in findings:
        say(f"ECO EQUIV FAIL {finding}")
    if findings:
        say(f"ECO EQUIV FAIL {len(findings)} {'finding' if len(findings) == 1 else 'findings'}")
    else:
        say(f"ECO EQUIV PASS {summary}")
    report_file.write_text("\n".join(lines) + "\n")
    sys.exit(1 if findings else 0)


# Wire names in eqy's id list, which are what it matches by
def wire_names(ids_file):
    names = set()
    for line in ids_file.read_text().splitlines():
        fields = line.split()
        if any(field.startswith("w=") for field in fields[2:]):
            names.add(fields[1])
    return names


# Names of the wires that flip-flops drive
def register_names(netlist):
    names = set()
    for body in re.findall(r"^  cell \$\w*ff\w* \S+\n(.*?)\n  end", netlist, re.M | re.S):
        output = re.search(r"connect \\Q (.*)", body)
        names.update(re.findall(r"\\(\S+)", output.group(1)))
    return names


# EXPECTED CHANGES
expected = [line.strip() for line in expected_file.read_text().splitlines() if line.strip()]
say("gold: design.json files under . (frozen RTL)")
say(f"gate: design.json files under {gate}")
say(f"expected changes ({expected_file}): {' '.join(expected) if expected else 'none'}")

partition_list = work / "partition.list"
if not partition_list.exists():
    findings.append(f"eqy made no partitions, see {work}/logfile.txt")
    finish("")

# MATCHING
# A name that only one side has is left out of every partition.
gold_names = wire_names(work / "gold.ids")
gate_names = wire_names(work / "gate_recoded.ids")
findings += [f"unmatched gold name {name}" for name in sorted(gold_names - gate_names)]
findings += [f"unmatched gate name {name}" for name in sorted(gate_names - gold_names)]

# PARTITIONS
# The last strategy of each partition holds its verdict: PASS or FAIL, its own
# or cached from the strategy before it. Anything else is undecided.
final_status = {}
targets = work / "summary_targets.list"
if targets.exists():
    for target in targets.read_text().split():
        final_status[Path(target).parent.parent.name] = work / target

partitions = [line.split()[1] for line in partition_list.read_text().splitlines() if line.strip()]
verdicts = {}
kinds = {}
outputs = {}
covered = set()
for partition in partitions:
    description = json.loads((work / "partitions" / f"{partition}.json").read_text())
    outbits = description["partition"]["outbits"]
    outputs[partition] = " ".join(sorted(outbits))
    covered.update(outbits)
    netlist = (work / "partitions" / f"{partition}.il").read_text()
    kinds[partition] = "register" if register_names(netlist) else "other"
    status = final_status.get(partition)
    words = status.read_text().split() if status and status.exists() else []
    verdicts[partition] = words[0] if words else "unrun"

for side, netlist in (("gold", "gold.il"), ("gate", "gate_recoded.il")):
    for name in sorted(register_names((work / netlist).read_text()) - covered):
        findings.append(f"{side} register {name} is in no partition")

proved = [partition for partition in partitions if verdicts[partition] == "PASS"]
different = [partition for partition in partitions if verdicts[partition] == "FAIL"]
undecided = [partition for partition in partitions if verdicts[partition] not in ("PASS", "FAIL")]


def by_kind(group):
    registers = sum(kinds[partition] == "register" for partition in group)
    return f"{registers} registers, {len(group) - registers} ports and SRAM or clock gate inputs"


say(f"partitions: {len(partitions)} ({by_kind(partitions)})")
say(f"proved equivalent: {len(proved)} ({by_kind(proved)})")
say(f"not equivalent: {len(different)}")
say(f"undecided or not run: {len(undecided)}")

# TOOL LINES
log = work / "logfile.txt"
if log.exists():
    for line in log.read_text().splitlines():
        if re.search(r"Could not prove|Failed to prove|Elapsed clock time|DONE", line):
            say("eqy: " + re.sub(r"^EQY [0-9:]+ \[[^]]*\] ", "", line))

# JUDGEMENT
changed = {outputs[partition]: partition for partition in different}
for name in expected:
    partition = next((partition for partition in partitions if outputs[partition] == name), None)
    if partition is None:
        findings.append(f"expected register {name} has no partition")
    elif verdicts[partition] == "PASS":
        findings.append(f"expected register {name} is proved unchanged")
for name, partition in sorted(changed.items()):
    if name in expected:
        say(f"changed {kinds[partition]} {name} (not equivalent, as expected)")
    else:
        findings.append(f"unexpected {kinds[partition]} {name} (not equivalent)")
for partition in undecided:
    findings.append(f"undecided {kinds[partition]} {outputs[partition]} ({verdicts[partition]})")

finish(f"{len(different)} changed as expected ({' '.join(sorted(changed))}), "
       f"{len(proved)} of {len(partitions)} partitions proved equivalent")

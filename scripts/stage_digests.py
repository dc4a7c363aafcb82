import argparse
import hashlib
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# STAGES
# The databases of the flow in build order. The synthesized netlist is
# compared by its sorted lines.
# The ECO's stages (build/eco) are a second list, chosen by --eco.
FLOW_STAGES = ["1_synth.v", "2_floorplan.odb", "2_scan.odb", "2_pdn.odb", "3_place_global.odb", "3_place.odb",
               "4_1_cts.odb", "4_cts.odb", "5_route_global.odb", "5_route.odb", "5_eco_1.odb", "5_eco.odb",
               "5_clean.odb", "6_final.odb"]
ECO_STAGES = ["synth/1_synth.v", "1_patch.odb", "2_route.odb", "6_final.odb"]


def fail(message):
    print(f"STAGE DIGESTS FAIL {message}")
    sys.exit(1)


def netlist_digest(path):
    lines = sorted(path.read_text().splitlines())
    return [("netlist", len(lines), hashlib.sha256("\n".join(lines).encode()).hexdigest())]


def database_digest(path, dumps):
    dump = dumps / (path.stem + ".dump")
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).parent / "stage_dump.py"), str(path), str(dump)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{path.name}: the dump exited with {result.returncode}\n{result.stderr[-2000:]}")
    rows = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[1].isdigit() and len(fields[2]) == 64:
            rows.append((fields[0], int(fields[1]), fields[2]))
        elif not line.startswith("[WARNING ORD-0039]"):
            fail(f"{path.name}: unparsed line from the dump: {line}")
    if len(rows) != 8:
        fail(f"{path.name}: {len(rows)} sections, not 8")
    return rows


def read_digests(path):
    table = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        stage, section, count, digest = line.split()
        table[(stage, section)] = (int(count), digest)
    return table


parser = argparse.ArgumentParser()
parser.add_argument("results", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--compare", type=Path)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--eco", action="store_true", help="the ECO's stages in place of the flow's")
arguments = parser.parse_args()
STAGES = ECO_STAGES if arguments.eco else FLOW_STAGES

present = [arguments.results / stage for stage in STAGES if (arguments.results / stage).exists()]
if not present:
    fail(f"no stage database in {arguments.results}")
dumps = arguments.output.parent / "dumps"
dumps.mkdir(parents=True, exist_ok=True)


def digest(path):
    if path.suffix == ".v":
        return netlist_digest(path)
    return database_digest(path, dumps)


with ThreadPoolExecutor(arguments.jobs) as pool:
    results = list(pool.map(digest, present))

with arguments.output.open("w") as output:
    for path, rows in zip(present, results):
        for section, count, value in rows:
            output.write(f"{path.stem} {section} {count} {value}\n")
print(f"{len(present)} stages written to {arguments.output}")

# COMPARISON
# Stages are compared in build order, and the first that differs is named
# with its sections. A stage that only one side holds is listed, not judged.
if arguments.compare:
    reference = read_digests(arguments.compare)
    current = read_digests(arguments.output)
    first = None
    for stage in [Path(name).stem for name in STAGES]:
        sections = sorted({section for (name, section) in reference if name == stage} |
                          {section for (name, section) in current if name == stage})
        if not sections:
            continue
        missing = [section for section in sections if (stage, section) not in reference or (stage, section) not in current]
        if missing:
            print(f"{stage}: held on one side only")
            continue
        differ = [section for section in sections if reference[(stage, section)] != current[(stage, section)]]
        print(f"{stage}: {'differs in ' + ' '.join(differ) if differ else 'same'}")
        if differ and first is None:
            first = stage
    if first:
        fail(f"first stage that differs from {arguments.compare}: {first}")
    print(f"STAGE DIGESTS PASS every stage held on both sides equals {arguments.compare}")

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# X_DESIGN names another design description, such as an ECO's, whose
# sources are named from the project's root.
work = Path(os.environ.get("X_WORK", "build/checks/x_after_reset"))
library = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"
design = json.loads(Path(os.environ.get("X_DESIGN", "design.json")).read_text())


def fail(message):
    print(f"X CHECK FAIL {message}")
    sys.exit(1)


# RTL COPY
rtl = work / "rtl"
shutil.rmtree(rtl, ignore_errors=True)
rtl.mkdir(parents=True)
sources = []
for name in design["files"]:
    text = Path(name).read_text()

    # Icarus 13 stops on a member select of an unpacked array of packed
    # structs, so the copy declares such arrays packed, with the same indices.
    text = re.sub(r"^(\s*\w+_t)\s+(\w+)\s*\[(\d+)\];", r"\1 [\3-1:0] \2;", text, flags=re.M)

    path = rtl / Path(name).name
    path.write_text(text)
    sources.append(str(path))

# SIMULATION
compile_command = [
    "iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(work / "x_after_reset.vvp"), "-s", "x_after_reset_tb",
    *[f"-I{folder}" for folder in design["inc"]],
    "tests/x_after_reset_tb.sv", *sources,
    str(library / f"sg13g2_sram/verilog/{sram}.v"),
    str(library / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    "-l", str(library / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
    str(library / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
]
result = subprocess.run(compile_command, capture_output=True, text=True)
(work / "compile.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print(result.stdout + result.stderr)
    fail("RTL does not compile")

result = subprocess.run(["vvp", "-n", str(work / "x_after_reset.vvp")], capture_output=True, text=True)
(work / "x_after_reset.log").write_text(result.stdout + result.stderr)
verdicts = [line for line in result.stdout.splitlines() if line.startswith("X CHECK")]
if not verdicts:
    fail(f"no verdict, see {work}/x_after_reset.log")
print("\n".join(verdicts))
if not verdicts[-1].startswith("X CHECK PASS"):
    sys.exit(1)

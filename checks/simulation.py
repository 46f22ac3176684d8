# -----------------------------------------------------------------------------
# simulation.py: ASAP7 cell models and Icarus compilation for the checks
# -----------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
from pathlib import Path

# The kit ships Verilog models of its RVT cells only. The L and SL cells have
# the same functions, so their models are the RVT text under the other name.
FLAVOUR_PATTERN = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>L|R|SL)$")
MODEL_FILES     = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                   "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                   "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")

# Every flop output gets 10 ps, so that a clock edge that reaches a flop
# through zero-delay buffers or a clock gate never sees the data of the same
# edge. Without it the simulator may shift two stages in one cycle.
CLOCK_TO_OUTPUT = "0.01"
FLOP_PATTERN    = re.compile(r"^(DFF|SDF)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0",
            "supply1", "tri", "wand", "wor"}
INSTANCE_PATTERN = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)

# Messages that the kit's models raise and that do not touch their function
KNOWN_COMPILER_LINES = (
    re.compile(r".*: sorry: ifnone with an edge-sensitive path is not supported\.$"),
)


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Tools and kit
# -----------------------------------------------------------------------------

def require_tools(*names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise ModelError("tool not found on PATH: " + ", ".join(missing))


def model_directory():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    directory = flow_home / "platforms" / "asap7" / "verilog" / "stdcell"
    missing = [name for name in MODEL_FILES if not (directory / name).is_file()]
    if missing:
        raise ModelError(f"ASAP7 cell models not found in {directory}: {', '.join(missing)}")
    return directory


def kit_models():
    primitives = {}
    modules = {}
    notice = ""
    for name in MODEL_FILES:
        text = (model_directory() / name).read_text()
        if not notice:
            notice = re.match(r"(\s*//[^\n]*\n)*", text).group(0)
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.MULTILINE | re.DOTALL):
            modules.setdefault(match.group(1), match.group(0))
    return notice, primitives, modules


# -----------------------------------------------------------------------------
# Netlist cells
# -----------------------------------------------------------------------------

def cells_of(paths):
    cells = set()
    for path in paths:
        for match in INSTANCE_PATTERN.finditer(Path(path).read_text()):
            if match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    return cells


def write_library(cells, path):
    """Writes models of the kit cells among cells and returns the other names."""
    notice, primitives, modules = kit_models()
    others = []
    written = []
    for cell in sorted(cells):
        match = FLAVOUR_PATTERN.match(cell)
        if not match:
            others.append(cell)
            continue
        source = modules.get(match.group("base") + "_ASAP7_75t_R")
        if source is None:
            raise ModelError(f"no ASAP7 model for {cell}")
        text = re.sub(r"^module\s+\w+", f"module {cell}", source, count=1)
        if FLOP_PATTERN.match(cell):
            text, count = re.subn(r"\bbuf\s*\((QN?|Q)\s*,", rf"buf #({CLOCK_TO_OUTPUT}) (\1,", text)
            if count == 0:
                raise ModelError(f"no output buffer found in the model of {cell}")
        written.append(text)

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("// ASAP7 cell models for simulation, generated from the kit's RVT models\n")
        handle.write(notice + "\n")
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for text in written:
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    return others


# -----------------------------------------------------------------------------
# Compilation
# -----------------------------------------------------------------------------

def compile_bench(work, top, sources, options=()):
    """Compiles with Icarus and refuses any message not known to be harmless."""
    require_tools("iverilog", "vvp")

    # Older releases leave the delayed signals of the kit's timing checks
    # undriven, and every flop then holds X.
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)\.(\d+)", version)
    if not match or int(match.group(1)) < 13:
        found = f"version {match.group(1)}.{match.group(2)}" if match else "of unknown version"
        raise ModelError(f"Icarus Verilog 13 or later is needed, {shutil.which('iverilog')} is {found}")
    binary = Path(work) / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top, *options, *[str(s) for s in sources]]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (Path(work) / "compile.log").write_text(output)
    unknown = [line for line in output.splitlines()
               if line.strip() and not any(pattern.match(line) for pattern in KNOWN_COMPILER_LINES)]
    if result.returncode != 0 or unknown:
        raise ModelError(f"iverilog: {unknown[0] if unknown else 'failed'} (see {Path(work) / 'compile.log'})")
    return binary

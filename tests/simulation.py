"""File lists and runs of the simulator for the checks under tests/."""

import json
import os
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = [
    ROOT / "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
    ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
]

# The kit's functional cell models. Every flop and latch output gets one time
# unit of delay, so that no flop sees its neighbour's new value at the same
# edge, however many zero-delay buffers the clock passes.
CELL_DEFINES = ["FUNCTIONAL", "UNIT_DELAY=#1"]


class Failed(Exception):
    pass


def require(path):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"missing file {path}")
    return path


def cell_files():
    return [require(CELL_MODELS / "primitives.v"), require(CELL_MODELS / "sky130_fd_sc_hd.v")]


def rtl_files(replace=None):
    """The RTL files of design.json, with any file swapped for another of the same module."""
    replace = dict(replace or {})
    design = json.loads(require(ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        files.append(require(replace.pop(name, ROOT / name)))
    if replace:
        raise Failed(f"not an RTL file of the design: {', '.join(replace)}")
    return files


def run(command, top, files, folder, plusargs=(), include=(), timeout=300, sdf=None):
    """Runs one simulation and returns its exit code and log text.

    With sdf, given as (scope, file), the cells keep their timing models and take the delays of that file.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    environment = dict(os.environ)
    environment.pop("SIMULATION_SDF", None)
    lines = []
    if sdf:
        scope, path = sdf
        environment["SIMULATION_SDF"] = f"{scope}={require(path).resolve()}"
    else:
        lines += [f"+define+{define}" for define in CELL_DEFINES]
    lines += [f"+incdir+{Path(path).resolve()}" for path in include]
    lines += [str(Path(path).resolve()) for path in files]
    file_list.write_text("\n".join(lines) + "\n")

    log = folder / "simulation.log"
    words = shlex.split(command) + [top, str(file_list.resolve()), *plusargs]
    try:
        with open(log, "w") as output:
            result = subprocess.run(words, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failed(f"simulation ran past {timeout} s, see {log}")
    except OSError as error:
        raise Failed(f"simulation did not start: {error}")
    return result.returncode, log.read_text(errors="replace")

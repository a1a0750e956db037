"""File lists and simulator runs shared by the project's own simulation checks."""

import re
import os
import shutil
import subprocess
import time

import configuration
from netlist import CheckError

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
MACRO_MODELS = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x128.sv"]


TIE_MODELS = ["tb/models/TIEHIx1_ASAP7_75t_R.sv", "tb/models/TIELOx1_ASAP7_75t_R.sv"]


def rtl_files():
    files = configuration.design()["files"]
    ties = TIE_MODELS if any(name.endswith("/dnr_metal_revision.sv") for name in files) else []
    return files + ["tb/models/ICGx1_ASAP7_75t_L.sv"] + ties + MACRO_MODELS


def mutate(files, work, target, sed_script):
    """Copy one source into the work folder, edit it with a sed script, and use the copy."""
    if target not in files:
        raise CheckError(f"{target} is not one of the sources")
    if not os.path.isfile(sed_script):
        raise CheckError(f"missing file {sed_script}")
    copy = os.path.join(work, "mutated", os.path.basename(target))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as out:
        subprocess.run(["sed", "-f", sed_script, target], cwd=ROOT, stdout=out, check=True)
    if open(copy).read() == open(os.path.join(ROOT, target)).read():
        raise CheckError(f"{sed_script} changes nothing in {target}")
    print(f"mutated {target} with {sed_script}")
    return [copy if name == target else name for name in files]


def write_list(path, files):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file_list:
        for name in files:
            file_list.write(os.path.join(ROOT, name) + "\n")
    return path


def environment(**settings):
    """The simulator's environment: the configuration's defines and the run's own settings."""
    return {**os.environ, "DEFINES": " ".join(configuration.defines()), **settings}


def simulate(kind, file_list, top, log, timeout, plusargs=(), extra=()):
    """Run the simulator and return its exit status and output; a time-out can't pass."""
    if not shutil.which("bash") or not os.path.isfile(SIMULATE):
        raise CheckError(f"missing {SIMULATE}")
    command = ["bash", SIMULATE, kind, file_list, top, *extra, *plusargs]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, errors="replace", env=environment())
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {timeout} s")
    with open(log, "w") as log_file:
        log_file.write(result.stdout)
    print(f"simulation: {time.time() - start:.1f} s, exit {result.returncode}, log {log}")
    return result.returncode, result.stdout


KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def cell_models(work, platform_dir):
    """The kit's cell models for every threshold voltage the netlist uses.

    The kit ships the RVT models only, so the LVT and SLVT ones are copies under the other suffix,
    without a second copy of the shared primitives."""
    folder = os.path.join(platform_dir, "verilog", "stdcell")
    os.makedirs(work, exist_ok=True)
    files = []
    for name in KIT_MODELS:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise CheckError(f"missing cell models {path}")
        text = open(path).read()
        files.append(path)
        cells_only = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.S | re.M)
        for vt in ("L", "SL"):
            copy = os.path.join(work, name.replace("_RVT_", f"_{vt}VT_"))
            with open(copy, "w") as out:
                out.write(cells_only.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ")
                          .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{vt}("))
            files.append(copy)
    return files

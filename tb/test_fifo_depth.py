import json
import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PORT_FILES = json.loads((ROOT / "designs" / "llr_port.json").read_text())["files"]
KIT_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CELL_FLAVORS = ("RVT", "LVT", "SLVT")
TIME_LIMIT = 300

# Only depth 8 meets both flow-control loops and wraps its Gray pointers in
# one bit, so every other depth must stop the build at elaboration.
DEPTHS = (4, 5, 6, 7, 8)
ACCEPTED = 8


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} not found, the depth check cannot run")
    return path


def run(command):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{command[0]} ran past {TIME_LIMIT} s")
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="session")
def liberty_files():
    files = []
    for group in CELL_GROUPS:
        for flavor in CELL_FLAVORS:
            found = sorted(KIT_LIB.glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            if not found:
                pytest.fail(f"no SS Liberty for {group} {flavor} in {KIT_LIB}")
            files.append(found[0])
    return files


# The partition instantiates kit cells directly. Verilator gets them as empty
# modules written from the Liberty, because the kit's own models are UDPs.
@pytest.fixture(scope="session")
def cell_stubs(liberty_files, tmp_path_factory):
    stubs = tmp_path_factory.mktemp("cells") / "asap7_blackboxes.v"
    reads = " ".join(f"read_liberty -lib {lib};" for lib in liberty_files)
    status, log = run([tool("yosys"), "-q", "-p", f"{reads} write_verilog -blackboxes {stubs}"])
    assert status == 0 and stubs.is_file(), f"cell stubs not written:\n{log}"
    return stubs


def verilator_elaborate(depth, stubs):
    return run([tool("verilator"), "--lint-only", "-Wno-lint", "-Wno-style", "--top-module", "llr_port",
                f"-GFIFO_DEPTH={depth}", str(stubs), *PORT_FILES])


def yosys_elaborate(depth, liberty_files):
    reads = " ".join(f"read_liberty -lib -ignore_miss_dir -setattr blackbox {lib};" for lib in liberty_files)
    script = (f"{reads} read_slang -D SYNTHESIS -G FIFO_DEPTH={depth} --top llr_port {' '.join(PORT_FILES)}; "
              "hierarchy -check -top llr_port")
    return run([tool("yosys"), "-p", script])


def judge(name, depth, status, log):
    if depth == ACCEPTED:
        assert status == 0, f"{name} rejects FIFO_DEPTH = {depth}:\n{log}"
    else:
        assert status > 0, f"{name} elaborates llr_port with FIFO_DEPTH = {depth} (exit {status})"
        assert f"FIFO depth {depth} is not supported" in log, \
            f"{name} stopped on FIFO_DEPTH = {depth} without the depth check's message:\n{log[-3000:]}"


@pytest.mark.parametrize("depth", DEPTHS)
def test_verilator_depth(depth, cell_stubs):
    judge("Verilator", depth, *verilator_elaborate(depth, cell_stubs))


@pytest.mark.parametrize("depth", DEPTHS)
def test_yosys_depth(depth, liberty_files):
    judge("Yosys", depth, *yosys_elaborate(depth, liberty_files))

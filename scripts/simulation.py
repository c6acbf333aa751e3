import os
import shlex
import subprocess


class CheckError(Exception):
    pass


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.ref", *parts)


def kit_models():
    """Verilog models of the kit's cells, pads and the two SRAMs."""
    files = [
        kit_path("sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        kit_path("sg13g2_io", "verilog", "sg13g2_io.v"),
        kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
        kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
        kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    require_files(files)
    return files


def require_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")


def run_simulator(template, top, sources, work_dir, timeout, plusargs=()):
    """Run the simulator on a file list and return its printed lines.

    The template holds the command with {top} and {files}, so that the
    simulator's own options stay with the tool settings. Plusargs go into
    the file list after the sources.
    """
    if "{top}" not in template or "{files}" not in template:
        raise CheckError(f"simulator command '{template}' lacks {{top}} or {{files}}")
    require_files(sources)
    os.makedirs(work_dir, exist_ok=True)
    file_list = os.path.join(work_dir, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([os.path.abspath(path) for path in sources] + list(plusargs)) + "\n")
    command = [word.format(top=top, files=file_list) for word in shlex.split(template)]
    log_path = os.path.join(work_dir, "simulation.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"simulator {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation still running after {timeout} s (log {log_path})")
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    return result.returncode, lines, log_path

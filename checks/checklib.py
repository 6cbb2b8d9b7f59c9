# Check helpers

import os
import subprocess
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_LEFS = ["sky130_sram_1kbyte_1rw1r_32x256_8.lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef"]


class CheckError(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name

    def log(self, text):
        print(f"[{self.name}] {text}", flush=True)

    def passed(self):
        print(f"PASS {self.name}", flush=True)
        sys.exit(0)

    def failed(self, reason):
        print(f"FAIL {self.name}: {reason}", flush=True)
        sys.exit(1)

    def run(self, body):
        # Turn any crash or missing input into a FAIL line
        try:
            reason = body(self)
        except CheckError as error:
            self.failed(str(error))
        except Exception as error:
            traceback.print_exc()
            self.failed(f"crashed: {type(error).__name__}: {error}")
        if reason:
            self.failed(reason)
        self.passed()


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


def run_tool(check, command, log_path, timeout, cwd=None, env=None):
    """Run a tool with its output in a log, and fail on a non-zero exit or a time-out."""
    check.log(f"running {' '.join(command[:2])} ... (log {log_path})")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}")
    with open(log_path) as log:
        return log.read()


def load_database(platform, def_path):
    """Read the platform's LEFs and the DEF into a fresh database."""
    import odb
    db = odb.dbDatabase.create()
    lef_dir = os.path.join(platform, "lef")
    tech_lef = need_file(os.path.join(lef_dir, "sky130_fd_sc_hd.tlef"), "technology LEF")
    odb.read_lef(db, tech_lef)
    for name in ["sky130_fd_sc_hd_merged.lef"] + MACRO_LEFS:
        odb.read_lef(db, need_file(os.path.join(lef_dir, name), "LEF"))
    chip = odb.read_def(db.getTech(), need_file(def_path, "DEF"))
    if chip is None:
        raise CheckError(f"{def_path} could not be read")
    return db, chip.getBlock()

# ==============================================================================
# check_common.py
# Shared steps of the scan and X checks
# ==============================================================================

import os
import subprocess
import time

STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]

timings = []
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def run(label, command, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except FileNotFoundError:
        status = f"{command[0]} not found"
    except subprocess.TimeoutExpired:
        status = f"time-out after {timeout} s"
    elapsed = time.time() - start
    timings.append((label, elapsed))
    print(f"{label:<24} {elapsed:7.1f} s")
    return status


def choose_database(results):
    for stage in STAGES:
        path = os.path.join(results, stage)
        if os.path.exists(path):
            return path
    return None

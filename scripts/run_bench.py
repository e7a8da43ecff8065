#!/usr/bin/env python3
# Local testbench runs

import argparse
import json
import subprocess
import sys
import time
import tomllib
from pathlib import Path


# the [[macro]] entries of a sign-off configuration and of the files it includes
def signoff_macros(path):
    config = tomllib.loads(path.read_text())
    macros = list(config.get("macro", []))
    if "include" in config:
        macros += signoff_macros(Path(config["include"]))
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/bench")
    parser.add_argument("--kit", required=True, action="append")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--signoff", default="signoff/sarnen_me.toml")
    parser.add_argument("--plusargs", action="append",
                        help="a run's plusargs, in place of the bench's list in the design file")
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    bench = design["bench"]
    models = [model for macro in signoff_macros(Path(options.signoff)) for model in macro.get("model", [])]
    period = design["clocks"][0]["period_ns"]
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # build the bench on the RTL
    command = ["verilator", "--binary", "--timing", "-j", options.threads, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(out / "obj"), "-o", bench["top"]]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    for folder in design.get("inc", []) + bench.get("inc", []):
        command.append(f"+incdir+{folder}")
    for define in design.get("defines", []) + bench.get("defines", []):
        command.append(f"-D{define}")
    for model in options.kit:
        command += ["-v", model]
    for model in models:
        command += ["-v", model]
    command += design["files"] + bench["files"]
    print(f"building {bench['top']}", flush=True)
    build = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        print(f"build failed, see {out / 'build.log'}")
        return 1

    # run each entry of the bench
    passed = failed = 0
    binary = out / "obj" / bench["top"]
    for plusargs in options.plusargs or bench["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        log = out / f"{name.replace('/', '_')}.log"
        start = time.monotonic()
        try:
            run = subprocess.run([str(binary), *plusargs.split(), f"+period_ns={period}"],
                                 capture_output=True, text=True, timeout=300)
            text = run.stdout + run.stderr
            lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
            good = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
        except subprocess.TimeoutExpired as timeout:
            partial = timeout.stdout or b""
            text = (partial.decode() if isinstance(partial, bytes) else partial) + f"\ntimed out after {timeout.timeout} s\n"
            good = False
        log.write_text(text)
        seconds = time.monotonic() - start
        print(f"{name}: {'PASS' if good else 'FAIL'} ({seconds:.1f} s, {log})", flush=True)
        passed += good
        failed += not good

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())

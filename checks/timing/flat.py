# Flat sessions shared by the flat timing and clock tree checks

import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
HERE = os.path.join(ROOT, "checks", "timing")
TOP = "btc_top"
BLOCK = "btc_channel"
MODES = ["func_full", "func_reduced", "scan_shift"]
CORNERS = ["SS", "FF"]
SESSION_TIMEOUT = 45 * 60


class CheckError(Exception):
    pass


def say(name, text):
    print(f"{name}: {text}", flush=True)


def arguments(name, description):
    parser = argparse.ArgumentParser(prog=name, description=description)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=["SS", "TT", "FF"])
    parser.add_argument("--top-dir", default="build/signoff/btc_top",
                        help="the top's sign-off folder, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--block-dir", default="build/signoff/btc_channel",
                        help="the partition's sign-off folder, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--sdc-dir", default="checks/timing", help="folder of flat_MODE.sdc")
    parser.add_argument("--work", default="build/check_timing/flat", help="folder of the sessions")
    parser.add_argument("--threads", type=int, default=3, help="sessions run at once, one thread each")
    parser.add_argument("--fresh", action="store_true", help="run every session again, even on unchanged inputs")
    parser.add_argument("--clock-slew-limit", type=float, default=None,
                        help="measure the slew at every clock tree pin against this limit in ps")
    return parser


def absolute(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


# Libraries as the flow builds them
def make_variable(settings, variable):
    recipe = "".join(f"include {path}\n" for path in settings) + f"print:\n\t@echo $({variable})\n"
    environment = dict(os.environ, ROOT=ROOT, FLOW_DIR=os.path.join(ROOT, "flow"))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["make", "--no-print-directory", "-f", "-", "print"], input=recipe, text=True,
                            capture_output=True, cwd=ROOT, env=environment)
    if result.returncode != 0:
        raise CheckError(f"cannot read {variable} from {' '.join(settings)}: {result.stderr.strip()}")
    return result.stdout.split()


def libraries(corner, work):
    # A speed grade's partition may use cells of thresholds that the base grade leaves out
    settings = ["flow/asap7.cfg"]
    grade = os.environ.get("SPEED_GRADE", "")
    if grade:
        settings += [f"flow/{BLOCK}.cfg", f"flow/{BLOCK}_{grade}.cfg"]
    cells = make_variable(settings, f"LIB_{corner}")
    macros = []
    for level in (BLOCK, TOP):
        macros += make_variable(["flow/asap7.cfg", f"flow/{level}.cfg"], "MACRO_LIB")
    if not cells or not macros:
        raise CheckError(f"no libraries for corner {corner}")
    found = []
    for path in cells + sorted(set(macros)):
        if not os.path.isfile(path):
            raise CheckError(f"library {path} does not exist")
        found.append(patched_clock_gates(path, work) if "_SEQ_" in path else path)
    return found


# The kit's clock gates with a rising edge
# OpenSTA drops a cell's unconditional arcs when a condition of another arc between the same pins holds under
# constants. The kit's ICG has a conditional falling arc on GCLK, so with ENA held at 1 by case analysis (the test
# muxes at the top's clock roots) no rising edge passes and every register behind it is untimed. The copy
# read here makes that falling arc unconditional, as the condition is true whenever the gate is open.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def patched_clock_gates(path, work):
    target = os.path.join(work, "liberty", os.path.basename(path).replace(".gz", ""))
    if os.path.isfile(target) and os.path.getmtime(target) > os.path.getmtime(path):
        return target
    os.makedirs(os.path.dirname(target), exist_ok=True)
    opener = gzip.open if path.endswith(".gz") else open
    removed = 0
    gates = 0
    pin = None
    group = None
    with opener(path, "rt") as source, open(target + ".part", "w") as out:
        for line in source:
            match = re.match(r"\s*(pin|timing|internal_power)\s*\(\s*(\w*)\s*\)", line)
            if match and match.group(1) == "pin":
                pin = match.group(2)
                gates += pin == "GCLK"
            elif match:
                group = match.group(1)
            if pin == "GCLK" and group == "timing" and line.strip() == GATE_CONDITION:
                removed += 1
                continue
            out.write(line)
    if removed == 0 or removed != gates:
        raise CheckError(f"{path}: lifted {removed} clock gate arc conditions for {gates} clock gates")
    os.replace(target + ".part", target)
    return target


# A copy of both levels' outputs
# Another run may rewrite a sign-off folder while these sessions read it, so every session reads one copy, taken
# with the source checked unchanged across the copy.
def snapshot(name, top_dir, block_dir, corners, work):
    label = "__".join(re.sub(r"[^A-Za-z0-9]+", "_", os.path.relpath(folder, ROOT)) for folder in (top_dir, block_dir))
    folder = os.path.join(work, "inputs", label)
    wanted = {"top.v": os.path.join(top_dir, "layout", "final.v"), "block.v": os.path.join(block_dir, "layout", "final.v")}
    for corner in corners:
        wanted[f"top_{corner}.spef"] = os.path.join(top_dir, "parasitics", f"{corner}.spef")
        wanted[f"block_{corner}.spef"] = os.path.join(block_dir, "parasitics", f"{corner}.spef")
    os.makedirs(folder, exist_ok=True)
    copies = {}
    for target, source in wanted.items():
        if not os.path.isfile(source):
            raise CheckError(f"{source} does not exist")
        path = os.path.join(folder, target)
        stamp = path + ".source.json"
        before = fingerprint([source])
        if not (os.path.isfile(path) and os.path.isfile(stamp) and json.load(open(stamp)) == before):
            say(name, f"copying {os.path.relpath(source, ROOT)}")
            shutil.copyfile(source, path + ".part")
            if fingerprint([source]) != before:
                raise CheckError(f"{source} changed while it was copied")
            os.replace(path + ".part", path)
            json.dump(before, open(stamp, "w"))
        copies[target] = path
    return folder, copies


# Parasitics of both levels joined into one file per corner
def flat_parasitics(name, corner, folder, copies):
    inputs = [copies["top.v"], copies[f"top_{corner}.spef"], copies["block.v"], copies[f"block_{corner}.spef"]]
    target = os.path.join(folder, f"flat_{corner}.spef")
    stamp = target + ".inputs.json"
    script = os.path.join(HERE, "stitch_spef.py")
    inputs_now = fingerprint(inputs + [script])
    if os.path.isfile(target) and os.path.isfile(stamp) and json.load(open(stamp)) == inputs_now:
        say(name, f"{corner}: joined parasitics {os.path.relpath(target, ROOT)} are up to date")
        return target
    if os.path.exists(stamp):
        os.remove(stamp)
    say(name, f"{corner}: joining the top's and the partition's parasitics")
    command = [sys.executable, script, "--top", TOP, "--top-netlist", inputs[0], "--top-spef", inputs[1],
               "--block", BLOCK, "--block-netlist", inputs[2], "--block-spef", inputs[3], "--out", target + ".part"]
    result = subprocess.run(command, text=True, capture_output=True)
    for line in result.stdout.splitlines():
        say(name, f"{corner}: {line}")
    if result.returncode != 0:
        raise CheckError(f"joining the parasitics at {corner} failed: {result.stderr.strip() or result.stdout.strip()}")
    os.replace(target + ".part", target)
    json.dump(inputs_now, open(stamp, "w"), indent=1)
    return target


# One session per mode and corner, a few at a time
def fingerprint(paths):
    return [[path, os.path.getsize(path), os.path.getmtime(path)] for path in paths]


def sessions(name, options):
    top_dir = absolute(options.top_dir)
    block_dir = absolute(options.block_dir)
    sdc_dir = absolute(options.sdc_dir)
    work = absolute(options.work)
    os.makedirs(work, exist_ok=True)
    results = {}
    pending = []
    try:
        folder, copies = snapshot(name, top_dir, block_dir, options.corners, os.path.dirname(work))
    except CheckError as error:
        return {(mode, corner): {"error": str(error)} for mode in options.modes for corner in options.corners}
    netlists = [copies["block.v"], copies["top.v"]]
    for corner in options.corners:
        try:
            spef = flat_parasitics(name, corner, folder, copies)
            corner_libraries = libraries(corner, os.path.dirname(work))
        except CheckError as error:
            for mode in options.modes:
                results[(mode, corner)] = {"error": str(error)}
            continue
        for mode in options.modes:
            sdc = os.path.join(sdc_dir, f"flat_{mode}.sdc")
            out = os.path.join(work, f"{mode}_{corner}")
            if not os.path.isfile(sdc):
                results[(mode, corner)] = {"error": f"{sdc} does not exist"}
                continue
            environment = {
                "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_OUT": out, "FLAT_TOP": TOP, "FLAT_BLOCK": BLOCK,
                "SPEED_GRADE": os.environ.get("SPEED_GRADE", ""),
                "FLAT_LIBS": " ".join(corner_libraries), "FLAT_NETLISTS": " ".join(netlists),
                "FLAT_SPEF": spef, "FLAT_SDC": sdc, "FLAT_PATHS": "5",
                "FLAT_CLOCK_SLEW_LIMIT": "" if options.clock_slew_limit is None else f"{options.clock_slew_limit:g}",
            }
            watched = corner_libraries + netlists + [spef] + sorted(glob.glob(os.path.join(sdc_dir, "*.sdc"))) + \
                sorted(glob.glob(os.path.join(ROOT, "sdc", TOP, "*.sdc"))) + ["/opt/signoff/sdc.tcl"] + \
                [os.path.join(HERE, "flat_session.tcl")]
            manifest = {"environment": environment, "inputs": fingerprint(watched)}
            stored = os.path.join(out, "manifest.json")
            if not options.fresh and os.path.isfile(stored) and os.path.isfile(os.path.join(out, "results.tsv")):
                if json.load(open(stored)) == manifest:
                    parsed = parse_results(os.path.join(out, "results.tsv"))
                    if "error" not in parsed:
                        say(name, f"{mode} {corner}: inputs unchanged, reusing {os.path.relpath(out, ROOT)}")
                        results[(mode, corner)] = parsed
                        continue
            pending.append((mode, corner, out, environment, manifest))

    running = []
    while pending or running:
        while pending and len(running) < max(1, options.threads):
            mode, corner, out, environment, manifest = pending.pop(0)
            os.makedirs(out, exist_ok=True)
            for stale in ("results.tsv", "manifest.json"):
                if os.path.exists(os.path.join(out, stale)):
                    os.remove(os.path.join(out, stale))
            log = open(os.path.join(out, "session.log"), "w")
            process = subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "flat_session.tcl")],
                                       cwd=ROOT, env=dict(os.environ, **environment), stdout=log, stderr=subprocess.STDOUT)
            say(name, f"{mode} {corner}: session started, log {os.path.relpath(out, ROOT)}/session.log")
            running.append((mode, corner, out, manifest, process, log, time.time(), 0))
        time.sleep(5)
        still = []
        for mode, corner, out, manifest, process, log, start, shown in running:
            shown = show_progress(name, os.path.join(out, "session.log"), shown)
            code = process.poll()
            if code is None and time.time() - start > SESSION_TIMEOUT:
                process.kill()
                process.wait()
                code = "time-out"
            if code is None:
                still.append((mode, corner, out, manifest, process, log, start, shown))
                continue
            log.close()
            show_progress(name, os.path.join(out, "session.log"), shown)
            elapsed = time.time() - start
            parsed = parse_results(os.path.join(out, "results.tsv"))
            if code != 0 and "error" not in parsed:
                parsed = {"error": f"the session ended with {code}"}
            if "error" in parsed:
                parsed["error"] += f"; see {os.path.relpath(out, ROOT)}/session.log"
                say(name, f"{mode} {corner}: session FAILED after {elapsed:.0f} s: {parsed['error']}")
            else:
                json.dump(manifest, open(os.path.join(out, "manifest.json"), "w"), indent=1)
                say(name, f"{mode} {corner}: session done in {elapsed:.0f} s")
            parsed["seconds"] = elapsed
            results[(mode, corner)] = parsed
        running = still
    return results


def show_progress(name, log, shown):
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError:
        return shown
    for line in lines[shown:]:
        if line.startswith("flat_session ") or line.startswith("Error") or "rror:" in line:
            say(name, line)
    return len(lines)


# At 833.3 ps (the LPDDR5X-9600 grade) core_clk and each ch_clk have no common
# period that the timer can expand. Every path between them is bounded by
# set_max_delay -ignore_clock_latency with set_false_path -hold (the
# partition's functional constraints), so their setup relation is never used,
# and the sign-off command's own sessions give the same warning and pass.
BENIGN_WARNING = re.compile(r"Warning 1010: No common period was found between clocks core_clk and ch_clk\d\.")


def parse_results(path):
    # A warning of the timer, such as a constraint that matches nothing, makes the session's figures untrusted
    log = os.path.join(os.path.dirname(path), "session.log")
    lines = open(log, errors="replace").read().splitlines() if os.path.isfile(log) else []
    warnings = [line for line in lines if (line.startswith("Warning") or line.startswith("Error"))
                and not BENIGN_WARNING.fullmatch(line)]
    if warnings:
        return {"error": f"the timer reported {len(warnings)} warnings or errors, the first: {warnings[0]}"}
    if not os.path.isfile(path):
        return {"error": "the session wrote no results"}
    found = {"crossing": [], "tree": [], "lines": 0, "seconds": 0.0}
    for line in lines:
        match = re.search(r": done \((\d+) s\)$", line)
        if match:
            found["seconds"] = float(match.group(1))
    done = False
    for line in open(path).read().splitlines():
        words = line.split("\t")
        found["lines"] += 1
        key = words[0]
        try:
            if key == "blocks":
                found["blocks"] = words[1:]
            elif key == "annotation":
                found["annotation"] = {"unloaded": int(words[1]), "missing": int(words[2]), "partial": int(words[3]),
                                       "examples": words[4:]}
            elif key in ("setup", "hold"):
                found[key] = {"worst": float(words[1]), "total": float(words[2]), "violations": int(words[3])}
            elif key == "crossing":
                found["crossing"].append({"check": words[1], "slack": float(words[2]), "start": words[3],
                                          "end": words[4], "launch": words[5], "capture": words[6]})
            elif key == "tree":
                found["tree"].append({"clock": words[1], "region": words[2], "side": words[3], "count": int(words[4]),
                                      "latest": float(words[5]), "latest_pin": words[6],
                                      "earliest": float(words[7]), "earliest_pin": words[8]})
            elif key == "source":
                found.setdefault("source", {})[words[1]] = {"port": words[2], "root": words[3], "arrival": float(words[4])}
            elif key == "slew":
                found["slew"] = {"limit": float(words[1]), "pins": int(words[2]), "worst": float(words[3]),
                                 "worst_pin": words[4], "over": int(words[5]), "examples": words[6:]}
            elif key == "done":
                done = True
            else:
                return {"error": f"{path}: unknown line: {line}"}
        except (IndexError, ValueError):
            return {"error": f"{path}: unreadable line: {line}"}
    if not done:
        return {"error": "the session stopped before its end"}
    for key in ("blocks", "annotation", "setup", "hold"):
        if key not in found:
            return {"error": f"{path} has no {key} line"}
    return found


# Clock slew limits in the constraints
def clock_slew_limits(sdc_dir):
    found = []
    paths = sorted(glob.glob(os.path.join(ROOT, "sdc", "*", "*.sdc")) + glob.glob(os.path.join(absolute(sdc_dir), "*.sdc")))
    for path in paths:
        for number, line in enumerate(open(path), 1):
            code = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", code) and (re.search(r"-clock_path|get_clocks|all_clocks", code)):
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([0-9.]+)", code)
                found.append((os.path.relpath(path, ROOT), number, float(value.group(1)) if value else None, line.strip()))
    return found, paths


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)

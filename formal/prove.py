#!/usr/bin/env python3
# Mutant proofs
import argparse
import pathlib
import re
import subprocess
import sys
import time

FORMAL = pathlib.Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(FORMAL))
import mutants  # noqa: E402

COMMON = ["rtl/common/clock_gate.sv", "rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv",
          "rtl/common/reset_sync_timed.sv", "rtl/common/tag_ram.sv", "macros/fakeram7_64x21.sv",
          "tb/cells/kit_cells.sv"]
CHANNEL = ["rtl/channel/line_table.sv", "rtl/channel/parked_table.sv", "rtl/channel/flip_unit.sv",
           "rtl/channel/lookup_pipeline.sv", "rtl/channel/transfer_engine.sv"]
TOP = ["rtl/top/btc_event_counter.sv", "rtl/top/btc_register_port.sv", "rtl/top/btc_register_file.sv"]

# onestep: the mutated copy takes the original's state and must give the same outputs and next
# state in every state that the original reaches. pair: two copies run side by side. induction: the
# harness output covers the rule and its invariant, which must hold by k-induction at the given depth.
PROOFS = {
    "flip_release_any": {
        "mutant": "flip_release_any", "top": "pipeline_pair", "method": "onestep",
        "files": COMMON + CHANNEL + ["formal/harness/pipeline_pair.sv"],
        "parameters": ["SHARED_TAGS=1"], "expect": "proved",
    },
    "rate_target": {
        "mutant": "rate_target", "top": "engine_pair", "method": "pair",
        "files": COMMON + CHANNEL + ["formal/harness/engine_pair.sv"],
        "parameters": [], "expect": "proved",
    },
    "rate_value_held": {
        "mutant": None, "top": "rate_value_held", "method": "property",
        "files": COMMON + CHANNEL + ["formal/harness/rate_value_held.sv"],
        "parameters": [], "expect": "proved",
    },
    "rate_value_held_invariant": {
        "mutant": None, "top": "rate_value_held_invariant", "method": "induction",
        "files": COMMON + CHANNEL + ["formal/harness/rate_value_held_invariant.sv"],
        "parameters": [], "depth": 1, "timeout": 900, "expect": "proved",
    },
    "held_answer": {
        "mutant": "held_answer", "top": "pipeline_pair", "method": "onestep",
        "files": COMMON + CHANNEL + ["formal/harness/pipeline_pair.sv"],
        "parameters": ["SHARED_TAGS=1"], "expect": "failed",
    },
    "flip_release_early": {
        "mutant": "flip_release_early", "top": "pipeline_pair", "method": "onestep",
        "files": COMMON + CHANNEL + ["formal/harness/pipeline_pair.sv"],
        "parameters": ["SHARED_TAGS=1"], "expect": "failed",
    },
    "flip_release_early_pair": {
        "mutant": "flip_release_early", "top": "pipeline_pair", "method": "pair",
        "files": COMMON + CHANNEL + ["formal/harness/pipeline_pair.sv"],
        "parameters": ["SHARED_TAGS=0"], "expect": "failed",
    },
    "flip_release_never": {
        "mutant": "flip_release_never", "top": "pipeline_pair", "method": "onestep",
        "files": COMMON + CHANNEL + ["formal/harness/pipeline_pair.sv"],
        "parameters": ["SHARED_TAGS=1"], "expect": "failed",
    },
}

GOOD = ["flip_release_any", "rate_value_held", "rate_target"]
BAD = ["flip_release_never"]


def run(command, log, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write("time-out\n")
            return 124


def elaborate(proof, work, root):
    files = [str(root / name) for name in proof["files"]]
    if proof["mutant"]:
        mutant_files = mutants.write_mutant(root, proof["mutant"], work / "mutant")
        files += [str(path) for path in mutant_files]
    parameters = " ".join(f"-G {value}" for value in proof["parameters"])
    script = work / "elaborate.ys"
    script.write_text(
        f"read_slang --blackboxed-module ICGx1_ASAP7_75t_R {parameters} --top {proof['top']} "
        + " ".join(files) + "\n"
        f"hierarchy -top {proof['top']}\n"
        "proc\nflatten\nopt_clean\n"
        f"write_json {work}/elaborated.json\n")
    return script


def model_script(proof, work, design):
    clocks = "clk2fflogic" if proof.get("clocks") == "several" else "formalff -clk2ff"
    script = work / "model.ys"
    script.write_text(
        f"read_json {design}\n"
        f"hierarchy -top {proof['top']}\n"
        "memory -nomap\nmemory_map\nopt -fast\nasync2sync\n"
        f"{clocks}\n"
        "techmap\nopt -fast\n"
        # An x (a read of a disabled SRAM) is taken as 0, and every register starts at 0
        "setundef -zero -init\n"
        "dffunmap\naigmap\nopt_clean\n"
        f"write_aiger -zinit -map {work}/model.aim {work}/model.aig\n")
    return script


def prove(name, root, build, timeout):
    proof = PROOFS[name]
    work = build / name
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("elaborated.json", "ungated.json", "unmapped.json", "step.json", "model.aig"):
        (work / stale).unlink(missing_ok=True)
    start = time.time()

    # Elaborate the harness with both copies
    script = elaborate(proof, work, root)
    if run(["yosys", "-l", work / "elaborate.log", "-s", script], work / "elaborate.out", 300) != 0:
        return "error", time.time() - start, "elaboration failed"
    if run([sys.executable, FORMAL / "ungate.py", work / "elaborated.json", work / "ungated.json"],
           work / "ungate.log", 120) != 0:
        return "error", time.time() - start, "clock gates could not be moved to enables"
    design = work / "ungated.json"

    # Let the mutated copy read the original's state
    if proof["method"] == "onestep":
        (work / "unmap.ys").write_text(f"read_json {design}\nhierarchy -top {proof['top']}\n"
                                       f"dffunmap\nopt_clean\nwrite_json {work}/unmapped.json\n")
        if run(["yosys", "-l", work / "unmap.log", "-s", work / "unmap.ys"], work / "unmap.out", 300) != 0:
            return "error", time.time() - start, "enables could not be unmapped"
        if run([sys.executable, FORMAL / "onestep.py", work / "unmapped.json", work / "step.json",
                proof["top"], "u_original", "u_mutated"], work / "onestep.log", 120) != 0:
            return "error", time.time() - start, (work / "onestep.log").read_text().strip().splitlines()[-1]
        design = work / "step.json"

    # Write the model and prove that its one output never rises
    script = model_script(proof, work, design)
    if run(["yosys", "-l", work / "model.log", "-s", script], work / "model.out", 300) != 0:
        return "error", time.time() - start, "the model could not be written"
    if proof["method"] == "induction":
        return induct(proof, work, start, timeout)
    # Prove on a gate-level abstraction, which holds every behaviour of the model and more, so a
    # proof there holds for the model. A failure there is checked on the whole model by BMC.
    remaining = max(20, int(timeout - (time.time() - start)))
    abstraction = max(10, remaining // 2)
    commands = (f"read_aiger {work}/model.aig; print_stats; strash; scleanup; &get; &scorr; "
                f"&gla -T {abstraction} -F 400; &gla_derive; &put; print_stats; "
                f"pdr -T {max(10, remaining - abstraction)}; print_status")
    status = run(["yosys-abc", "-c", commands], work / "abc.log", remaining + 60)
    text = (work / "abc.log").read_text()
    if status != 0:
        return "error", time.time() - start, f"ABC exit {status}"
    if re.search(r"^Property proved", text, re.M):
        return "proved", time.time() - start, "pdr on the abstraction: property proved"

    remaining = max(10, int(timeout - (time.time() - start)))
    commands = f"read_aiger {work}/model.aig; strash; scleanup; bmc3 -T {remaining}; print_status"
    status = run(["yosys-abc", "-c", commands], work / "bmc.log", remaining + 60)
    text = (work / "bmc.log").read_text()
    elapsed = time.time() - start
    if status != 0:
        return "error", elapsed, f"ABC exit {status}"
    found = re.search(r"Output 0 of miter .* was asserted in frame (\d+)", text)
    if found:
        return "failed", elapsed, f"counterexample in frame {found.group(1)}"
    return "undecided", elapsed, "no proof and no counterexample within the time limit"


def induct(proof, work, start, timeout):
    frames = proof["depth"] + 1

    # Check the base case over the first depth + 1 cycles
    print(f"mutant proofs:   base case over {frames} cycles", flush=True)
    remaining = max(10, int(timeout - (time.time() - start)))
    commands = f"read_aiger {work}/model.aig; strash; bmc3 -F {frames} -T {remaining}; print_status"
    status = run(["yosys-abc", "-c", commands], work / "base.log", remaining + 30)
    text = (work / "base.log").read_text()
    if status not in (0, 124):
        return "error", time.time() - start, f"ABC exit {status}"
    found = re.search(r"Output 0 of miter .* was asserted in frame (\d+)", text)
    if found:
        return "failed", time.time() - start, f"counterexample in frame {found.group(1)}"
    if not re.search(rf"^No output asserted in {frames} frames", text, re.M):
        return "undecided", time.time() - start, "base case not finished"

    # Check the inductive step, leaving a third of the time to look for a counterexample
    remaining = max(10, int(timeout - (time.time() - start)))
    limit = max(10, remaining * 2 // 3)
    print(f"mutant proofs:   inductive step at depth {proof['depth']}, up to {limit} s", flush=True)
    commands = f"read_aiger {work}/model.aig; strash; ind -F {frames} -T {limit}; print_status"
    status = run(["yosys-abc", "-c", commands], work / "step.log", limit + 30)
    text = (work / "step.log").read_text()
    if status not in (0, 124):
        return "error", time.time() - start, f"ABC exit {status}"
    if status == 0 and re.search(r"^Networks are equivalent", text, re.M):
        return "proved", time.time() - start, f"k-induction at depth {proof['depth']}: property proved"
    if status == 0 and not re.search(r"^Networks are UNDECIDED", text, re.M):
        return "error", time.time() - start, "induction output not recognised"
    step = f"step not shown inductive in {time.time() - start:.0f} s"

    # Look for a counterexample with the rest of the time
    remaining = max(10, int(timeout - (time.time() - start)))
    print(f"mutant proofs:   BMC for up to {remaining} s", flush=True)
    commands = f"read_aiger {work}/model.aig; strash; bmc3 -T {remaining}; print_status"
    status = run(["yosys-abc", "-c", commands], work / "bmc.log", remaining + 30)
    text = (work / "bmc.log").read_text()
    elapsed = time.time() - start
    if status not in (0, 124):
        return "error", elapsed, f"ABC exit {status}"
    found = re.search(r"Output 0 of miter .* was asserted in frame (\d+)", text)
    if found:
        return "failed", elapsed, f"{step}, counterexample in frame {found.group(1)}"
    reached = re.search(r"^No output asserted in (\d+) frames", text, re.M)
    return "undecided", elapsed, f"{step}, no counterexample in {reached.group(1) if reached else 'any'} frames"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default="build/formal")
    parser.add_argument("--timeout", type=int, help="seconds per proof (default: its own, else 280)")
    parser.add_argument("--bad", action="store_true", help="run the proofs that must fail")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root).resolve()
    build = pathlib.Path(arguments.build).resolve()
    names = arguments.names or (BAD if arguments.bad else GOOD)

    results = []
    for index, name in enumerate(names, 1):
        print(f"mutant proofs: [{index}/{len(names)}] {name} ...", flush=True)
        timeout = arguments.timeout or PROOFS[name].get("timeout", 280)
        outcome, elapsed, detail = prove(name, root, build, timeout)
        expected = PROOFS[name]["expect"]
        passed = outcome == expected
        results.append((name, outcome, expected, elapsed, detail, passed))
        print(f"mutant proofs: [{index}/{len(names)}] {name}: {outcome} in {elapsed:.0f} s ({detail}), "
              f"{'PASS' if passed else 'FAIL'}", flush=True)

    print("\nmutant proofs: summary")
    print(f"  {'proof':<22} {'expected':<9} {'outcome':<10} {'time':>6}  result")
    for name, outcome, expected, elapsed, detail, passed in results:
        print(f"  {name:<22} {expected:<9} {outcome:<10} {elapsed:>5.0f}s  {'PASS' if passed else 'FAIL'}")
    failures = sum(1 for result in results if not result[5])
    print(f"mutant proofs: {'PASS' if failures == 0 else 'FAIL'} "
          f"({len(results) - failures} of {len(results)} as expected)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

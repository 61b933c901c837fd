#!/usr/bin/env python3
# Mutated copies of the RTL
import argparse
import pathlib
import re
import sys

# Each mutant names its module, the exact text that it replaces, and the modules that must be
# renamed around it so that the original and the mutated copy can sit in one proof.
MUTANTS = {
    "check_bit": {
        "draw": 0,
        "file": "rtl/channel/line_table.sv",
        "module": "line_table",
        "old": "    invalidate_word[16] = !invalidate_pick_way;\n",
        "new": "    if (!invalidate_pick_way) begin\n"
               "      invalidate_word[18] = ^{1'b0, line[invalidate_pick][12], 1'b1, line[invalidate_pick][10]};\n"
               "    end\n"
               "    invalidate_word[16] = !invalidate_pick_way;\n",
        "parents": ["rtl/channel/lookup_pipeline.sv"],
    },
    "rate_target": {
        "draw": 3,
        "file": "rtl/channel/transfer_engine.sv",
        "module": "transfer_engine",
        "old": "        default: begin\n          rate_state <= RATE_IDLE;\n        end\n      endcase\n",
        "new": "        default: begin\n          rate_state <= RATE_IDLE;\n        end\n      endcase\n"
               "      if (rate_request && cache_rst_n && !rate_done && !rate_in_place) begin\n"
               "        rate_target <= rate_value;\n"
               "      end\n",
        "parents": [],
    },
    "access_reset": {
        "draw": 21,
        "file": "rtl/top/btc_register_file.sv",
        "module": "btc_register_file",
        "old": "      state              <= ACCESS_WAIT_LOW;\n",
        "new": "      state              <= ACCESS_IDLE;\n",
        "parents": [],
    },
    "flip_release_any": {
        "draw": 92,
        "file": "rtl/channel/line_table.sv",
        "module": "line_table",
        "old": "            if (flip_release && (flip_release_entry == 3'(e))) begin\n",
        "new": "            if (flip_release && 1'b1) begin\n",
        "parents": ["rtl/channel/lookup_pipeline.sv"],
    },
    "flip_release_early": {
        "draw": 100,
        "file": "rtl/channel/line_table.sv",
        "module": "line_table",
        "old": "            if (flip_release && (flip_release_entry == 3'(e))) begin\n",
        "new": "            if (1'b1) begin\n",
        "parents": ["rtl/channel/lookup_pipeline.sv"],
    },
    "held_answer": {
        "draw": 102,
        "file": "rtl/channel/lookup_pipeline.sv",
        "module": "lookup_pipeline",
        "old": "assign p_held = p_respond && p_word[45] && !p_complete && (p_slot != command_head);",
        "new": "assign p_held = p_respond && p_word[45] && !p_complete && 1'b1;",
        "parents": [],
    },
    "flip_number_reset": {
        "draw": 110,
        "file": "rtl/top/btc_command_source.sv",
        "module": "btc_command_source",
        "old": "      flip_number   <= 8'd0;\n",
        "new": "      flip_number   <= 8'd32;\n",
        "parents": [],
    },
    # A flip entry that is never released, which must change the outputs
    "flip_release_never": {
        "draw": None,
        "file": "rtl/channel/line_table.sv",
        "module": "line_table",
        "old": "            if (flip_release && (flip_release_entry == 3'(e))) begin\n",
        "new": "            if (1'b0) begin\n",
        "parents": ["rtl/channel/lookup_pipeline.sv"],
    },
}


def module_name(text, path):
    match = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not match:
        sys.exit(f"mutants: no module in {path}")
    return match.group(1)


def rename(text, old, new):
    # Rename the declaration and every instance of the module
    text, count = re.subn(rf"^(\s*module\s+){old}\b", rf"\g<1>{new}", text, flags=re.M)
    if count != 1:
        sys.exit(f"mutants: module {old} declared {count} times")
    return text


def retarget(text, old, new):
    text, count = re.subn(rf"^(\s*){old}(\s*(#\s*\(|\w+\s*\())", rf"\g<1>{new}\g<2>", text, flags=re.M)
    if count == 0:
        sys.exit(f"mutants: no instance of {old} to retarget")
    return text


def write_mutant(root, name, out):
    mutant = MUTANTS[name]
    source = (root / mutant["file"]).read_text()

    # Apply the change, which must match exactly once
    if source.count(mutant["old"]) != 1:
        sys.exit(f"mutants: {name}: the text to change occurs {source.count(mutant['old'])} times "
                 f"in {mutant['file']}")
    mutated = source.replace(mutant["old"], mutant["new"])
    mutated = rename(mutated, mutant["module"], mutant["module"] + "_mutant")
    out.mkdir(parents=True, exist_ok=True)
    files = [out / (mutant["module"] + "_mutant.sv")]
    files[0].write_text(mutated)

    # Rename each enclosing module and point it at the mutated child
    child = mutant["module"]
    for parent_file in mutant["parents"]:
        text = (root / parent_file).read_text()
        parent = module_name(text, parent_file)
        text = retarget(rename(text, parent, parent + "_mutant"), child, child + "_mutant")
        path = out / (parent + "_mutant.sv")
        path.write_text(text)
        files.append(path)
        child = parent

    (out / "files.txt").write_text("".join(f"{path}\n" for path in files))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("name", choices=sorted(MUTANTS))
    arguments = parser.parse_args()
    for path in write_mutant(pathlib.Path(arguments.root), arguments.name, pathlib.Path(arguments.out)):
        print(f"mutants: wrote {path}")


if __name__ == "__main__":
    main()

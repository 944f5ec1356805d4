#!/usr/bin/env python3
"""Fail when a flat netlist of dict_top shares an installation or local reset register between units."""

import argparse
import json
import re
import sys

# registers of which every slice, index copy (one per engine) or verifier keeps its own
REGISTERS = [
    ("slice", r"g_slice\[(\d+)\]\.slice\.(store_write|write_address|install_value|write_data|write_lane)"),
    ("index copy", r"g_index\[(\d+)\]\.index\.(write_q|write_addr_q|write_data_q)"),
    ("verifier", r"g_pair\[(\d+)\]\.(list_write|list_number|list_entry|word_address|word_data"
                 r"|check\.table_writing|check\.table_stepping|check\.table_token|check\.table_enable)"),
    ("local reset", r"(g_pair\[\d+\]\.check|crossbar|config_builder)\.(reset)"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--slices", type=int, required=True)
    parser.add_argument("--pairs", type=int, required=True)
    parser.add_argument("--engines", type=int, required=True)
    args = parser.parse_args()

    try:
        module = json.load(open(args.netlist))["modules"]["dict_top"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"install_copies: cannot read dict_top from {args.netlist}: {error}")

    failed = False
    for unit, pattern in REGISTERS:
        expected = {"slice": args.slices, "index copy": args.engines,
                    "local reset": args.pairs + 2}.get(unit, args.pairs)
        owners = {}
        seen = {}
        for name, net in module["netnames"].items():
            match = re.fullmatch(pattern, name)
            if not match:
                continue
            copy, register = match.group(1), match.group(2)
            seen.setdefault(register, set()).add(copy)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                owners.setdefault(bit, set()).add((copy, register, index))
        for register, copies in sorted(seen.items()):
            if len(copies) != expected:
                print(f"install_copies: {unit} register {register} found in {len(copies)} of {expected} units")
                failed = True
        if not seen:
            print(f"install_copies: no {unit} register found")
            failed = True
            continue
        shared = [sorted(users) for users in owners.values() if len({copy for copy, _, _ in users}) > 1]
        for users in shared[:5]:
            named = ", ".join(f"{unit} {copy} {register}[{index}]" for copy, register, index in users)
            print(f"install_copies: one register drives {named}")
        if shared:
            print(f"install_copies: {len(shared)} {unit} register bits are shared between units")
            failed = True
        else:
            print(f"install_copies: {unit} registers kept apart in {expected} units")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_models.py
# Models of integrated clock-gate cells for an RTL testbench
# ----------------------------------------------------------------------
#
# The kit wrappers instantiate the kit's clock-gate cell, whose Verilog
# model the two-state bench cannot take. This writes a model of each named
# cell from its Liberty attributes, as the kit stream comparison does for
# the netlists, and fails on a cell it cannot model.

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from stream_compare import clock_gate_model, liberty_cell_bodies  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", action="append", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    bodies = liberty_cell_bodies(arguments.liberty, set(arguments.cell))
    models = []
    for name in arguments.cell:
        model = clock_gate_model(name, bodies[name]) if name in bodies else None
        if model is None:
            sys.exit(f"gate_models: no clock-gate model for {name} in {arguments.liberty}")
        models.append(model)
    pathlib.Path(arguments.output).write_text("\n".join(models))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent))

from model import coefficients  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("samples_per_symbol", type=float)
    parser.add_argument("--phases", type=int, default=32, choices=range(16, 65), metavar="16..64")
    parser.add_argument("--cfg", help="also write the AHB word writes in the _cfg format to this file")
    options = parser.parse_args()

    values = coefficients.register_values(options.samples_per_symbol, options.phases)
    for name, value in values.items():
        print("{:12s} 0x{:08X}".format(name, value))

    print("row  mu        taps (n-1, n, n+1, n+2)  word")
    for k, row in enumerate(coefficients.interpolator_rows(options.phases)):
        mu = (k + 0.5) / options.phases
        print("{:3d}  {:.5f}  {:>24s}  0x{:08X}".format(k, mu, str(tuple(row)), coefficients.pack_row(row)))

    print("tap  real  imaginary  word")
    for q, tap in enumerate(coefficients.band_edge_taps(values["W_NOM"] / (1 << 24))):
        print("{:3d}  {:4d}  {:9d}  0x{:04X}".format(q, tap[0], tap[1], coefficients.pack_tap(tap)))

    if options.cfg:
        writes = coefficients.configuration_writes(options.samples_per_symbol, options.phases)
        lines = ["{:04x}{:08x}".format(address, data) for address, data in writes] + ["ffff00000000"]
        pathlib.Path(options.cfg).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the ECO's [frozen] exceptions, as made by make eco-frozen, into the
change order's sign-off configuration, in place of the list that is there.

Usage: frozen_splice.py EXCEPT_FILE TOML_FILE

Prints whether the list changed. Fails when the file has no [frozen] except
list, or when the generated list is empty.
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen_splice.py EXCEPT_FILE TOML_FILE")
    except_path, toml_path = sys.argv[1:]
    with open(except_path) as handle:
        generated = handle.read().splitlines()
    if not any(line.strip().startswith('"') for line in generated):
        sys.exit(f"frozen_splice: {except_path} holds no exception")
    with open(toml_path) as handle:
        lines = handle.read().splitlines()

    # the except list of the [frozen] table, up to its closing bracket
    try:
        table = lines.index("[frozen]")
        start = next(i for i in range(table + 1, len(lines)) if lines[i] == "except = [")
        end = next(i for i in range(start + 1, len(lines)) if lines[i] == "]")
    except (ValueError, StopIteration):
        sys.exit(f"frozen_splice: no [frozen] except list in {toml_path}")

    if lines[start + 1:end] == generated:
        print(f"frozen_splice: {toml_path} already holds these {len(generated)} lines")
        return
    lines[start + 1:end] = generated
    with open(toml_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"frozen_splice: {toml_path} written with {len(generated)} lines")


if __name__ == "__main__":
    main()

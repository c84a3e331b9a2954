#!/usr/bin/env python3
"""List the clock trunk nets of a database, as rule 1 of the project's rule check finds them.

The function stage of the ECO holds these nets' wires FIXED while it routes (DR-18: the clock tree is not changed).
Run with openroad -python.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--checks", required=True, help="folder of check_rules.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.path.insert(0, args.checks)
    import check_rules

    layout = check_rules.Layout(args.database)
    trunk, _, _ = check_rules.find_trunk(layout)
    if not trunk:
        sys.exit("trunk_nets: no trunk net found")
    with open(args.out, "w") as handle:
        for name in sorted(trunk):
            handle.write(name + "\n")
    print(f"trunk_nets: {len(trunk)} trunk nets")


if __name__ == "__main__":
    main()

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Copy a Liberty view with the delay tables of one output pin shifted, "
                    "as a bad input for the views check")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ps added to every delay value")
    parser.add_argument("source")
    parser.add_argument("target")
    return parser.parse_args()


def shift_values(match, shift):
    numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                     lambda number: f"{float(number.group(0)) + shift:g}", match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    arguments = parse_arguments()
    with open(arguments.source) as handle:
        text = handle.read()

    # The pin's group runs to the next pin or bus group
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        sys.exit(f"shift_liberty_arc: no pin {arguments.pin} in {arguments.source}")
    following = re.compile(r'\n\s*(pin|bus)\s*\(').search(text, start + 1)
    end = following.start() if following else len(text)
    group = text[start:end]

    tables = re.compile(r'(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)(\))')
    shifted, count = tables.subn(lambda match: shift_values(match, arguments.shift), group)
    if count == 0:
        sys.exit(f"shift_liberty_arc: pin {arguments.pin} has no delay table")

    with open(arguments.target, "w") as handle:
        handle.write(text[:start] + shifted + text[end:])
    print(f"shift_liberty_arc: {count} tables of {arguments.pin} shifted by {arguments.shift:g} ps")


if __name__ == "__main__":
    main()

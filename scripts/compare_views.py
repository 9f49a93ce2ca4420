import os
import re
import sys

# Liberty figures may move by 1% or 0.5 ps between two builds of one layout, all else must be equal byte for byte.
RELATIVE = 0.01
ABSOLUTE = 0.5
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def compare_liberty(reference, built):
    reference_text = open(reference).read()
    built_text = open(built).read()
    reference_words = NUMBER.split(reference_text)
    built_words = NUMBER.split(built_text)
    if reference_words != built_words:
        for line, (one, other) in enumerate(zip(reference_text.splitlines(), built_text.splitlines()), 1):
            if NUMBER.sub("#", one) != NUMBER.sub("#", other):
                return f"differs in its text at line {line}"
        return "differs in its text"
    largest = (0.0, 0.0, 0.0)
    faults = 0
    for one, other in zip(NUMBER.findall(reference_text), NUMBER.findall(built_text)):
        a = float(one)
        b = float(other)
        apart = abs(a - b)
        if apart > max(RELATIVE * max(abs(a), abs(b)), ABSOLUTE):
            faults += 1
        if apart > largest[0]:
            largest = (apart, a, b)
    if faults:
        figures = "figure" if faults == 1 else "figures"
        return f"has {faults} {figures} apart by more than 1% and 0.5, the most {largest[1]} against {largest[2]}"
    return f"within 1% or 0.5 ps, at most {largest[0]:.3g} apart"


def main():
    reference_dir, built_dir = sys.argv[1:3]
    failed = 0
    for name in sys.argv[3:]:
        reference = os.path.join(reference_dir, name)
        built = os.path.join(built_dir, name)
        if not os.path.isfile(reference) or not os.path.isfile(built):
            print(f"FAIL check_rebuilt: {name} is missing in {reference_dir} or {built_dir}")
            failed += 1
            continue
        if open(reference, "rb").read() == open(built, "rb").read():
            print(f"check_rebuilt: {name} equal")
            continue
        if name.endswith(".lib"):
            verdict = compare_liberty(reference, built)
            if verdict.startswith("within"):
                print(f"check_rebuilt: {name} {verdict}")
                continue
        else:
            verdict = "differs"
        print(f"FAIL check_rebuilt: {name} {verdict}")
        failed += 1
    if failed:
        print(f"check_rebuilt: FAIL, {failed} of {len(sys.argv) - 3} views")
        sys.exit(1)
    print(f"check_rebuilt: PASS, {len(sys.argv) - 3} views of {built_dir} agree with {reference_dir}")


main()

# ==============================================================================
# eco_except.py
# Removed released cells into the ECO's frozen exceptions
# ==============================================================================

import re
import sys

BEGIN = "# Removed released cells, written by flow/eco_except.py from the ECO patch"
END = "# End of removed released cells"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_except.py PATCH CONFIG")
    patch_file, config_file = sys.argv[1:]

    removed = []
    for line in open(patch_file):
        words = line.split()
        if words and words[0] == "remove":
            if len(words) != 2:
                sys.exit(f"FAIL unparsed patch line: {line.strip()}")
            removed.append(words[1])
    if not removed:
        sys.exit(f"FAIL {patch_file} removes no cell")

    config = open(config_file).read()
    if config.count(BEGIN) != 1 or config.count(END) != 1:
        sys.exit(f"FAIL {config_file} has no single block of removed cells")

    names = ",\n".join(f'  "{name}"' for name in sorted(removed))
    block = f"{BEGIN}\nexcept = [\n{names},\n]\n{END}"
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    updated = pattern.sub(lambda match: block, config)
    open(config_file, "w").write(updated)
    print(f"eco_except: {len(removed)} removed cells listed in {config_file}")


if __name__ == "__main__":
    main()

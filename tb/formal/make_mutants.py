#!/usr/bin/env python3
# ============================================================================
# make_mutants.py: merge reference and mutant copies for the miter
# ============================================================================

import pathlib
import sys

CANCEL_LINE = ("vanc_cancel[s] = vanc_open[s] & vanc_wait_q[s] & head_valid[s] "
               "& ~start[s] & ~discard[s];")


def load(source):
    lines = source.read_text().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if line.strip() == CANCEL_LINE]
    if len(hits) != 1:
        sys.exit(f"expected one cancel assignment in {source}, found {len(hits)}")
    return lines, hits[0]


def rename(lines, module):
    text = "".join(lines)
    if text.count("module anc_merge\n") != 1:
        sys.exit("module header not found")
    return text.replace("module anc_merge\n", f"module {module}\n", 1)


def banner(name, description):
    rule = "// " + "=" * 76 + "\n"
    return f"{rule}// {name}: {description}\n{rule}"


def strip_banner(lines):
    return lines[3:] if lines[0].startswith("// ====") else lines


def strip_assertions(lines):
    # The concurrent properties are not supported by the formal frontend and
    # do not drive any output, so every copy drops the whole section.
    start = lines.index("  // Assertions\n") - 1
    end = lines.index("endmodule\n")
    if not lines[start].lstrip().startswith("// ----"):
        sys.exit("assertion section not found")
    return lines[:start] + lines[end:]


def main():
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    lines, index = load(source)
    lines = strip_assertions(lines)

    # reference copy, same module name
    (target / "anc_merge_ref.sv").write_text(
        banner("anc_merge_ref.sv", "merge reference without its concurrent properties")
        + "".join(strip_banner(lines)))

    # Target mutant. The cancel assignment is removed and the signal is tied to
    # 0, because a variable with no driver would read as X or as a free input.
    removed = lines[:index] + lines[index + 1:]
    text = rename(strip_banner(removed), "anc_merge_mut")
    declaration = "  logic [1:0]       vanc_cancel;\n"
    if text.count(declaration) != 1:
        sys.exit("cancel declaration not found")
    text = text.replace(declaration, declaration + "  assign vanc_cancel = '0;\n", 1)
    (target / "anc_merge_mut.sv").write_text(
        banner("anc_merge_mut.sv", "merge with the VANC cancel removed") + text)

    # visible mutant, cancel no longer excludes a discarded head
    weakened = list(lines)
    weakened[index] = weakened[index].replace(" & ~discard[s];", ";", 1)
    if weakened[index] == lines[index]:
        sys.exit("discard term not found")
    text = rename(strip_banner(weakened), "anc_merge_bad")
    (target / "anc_merge_bad.sv").write_text(
        banner("anc_merge_bad.sv", "merge with a weakened VANC cancel") + text)

    print(f"removed line {index + 1}: {lines[index].strip()}")


if __name__ == "__main__":
    main()

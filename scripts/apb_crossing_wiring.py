#!/usr/bin/env python3
"""Writes the register crossing of zrop_top as a bench include. It holds the
register block, the synchronizers and top-level flops that drive its inputs,
back to the ports, and the declarations of their nets."""

import os
import re
import sys

MODULES = ("zrop_reset_sync", "zrop_sync", "zrop_apb_regs")

INSTANCE = re.compile(r"^[ \t]*(?:%s)\b(?:(?!^[ \t]*\);).)*^[ \t]*\);[ \t]*$" % "|".join(MODULES),
                      re.DOTALL | re.MULTILINE)
CONNECTION = re.compile(r"\.\w+\s*\(([^()]*)\)")
LITERAL = re.compile(r"\d*'[sS]?[bodhBODH][0-9a-fA-F_xzXZ?]+")
IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")
FLOP = re.compile(r"^  (?:\(\*[^*]*\*\)\s*\n  )?always_ff\b.*?^  end[ \t]*$", re.DOTALL | re.MULTILINE)


def fail(message):
    print(f"apb_crossing_wiring: FAIL, {message}")
    sys.exit(1)


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def output_ports(path, module):
    try:
        text = strip_comments(open(path).read())
    except OSError:
        fail(f"{path} not found for the ports of {module}")
    header = re.search(r"\bmodule\s+%s\b.*?\);" % module, text, re.DOTALL)
    if not header:
        fail(f"no {module} header in {path}")
    return set(re.findall(r"\boutput\s+(?:logic\s*)?(?:\[[^\]]*\]\s*)*(\w+)", header.group(0)))


def leading_word(block):
    return re.match(r"\s*(?:\(\*.*?\*\)\s*)?(\w+)", block, re.DOTALL).group(1)


def names_in(text):
    return set(IDENTIFIER.findall(LITERAL.sub("", text)))


def main():
    if len(sys.argv) != 3:
        print("usage: apb_crossing_wiring.py ZROP_TOP_SV OUT_SVH")
        sys.exit(2)
    source, target = sys.argv[1:]
    text = strip_comments(open(source).read())

    header = re.search(r"\bmodule\s+zrop_top\b.*?\);", text, re.DOTALL)
    if not header:
        fail(f"no zrop_top header in {source}")
    ports = names_in(header.group(0))
    body = text[header.end():]

    # Synchronizer and register instances, and the top-level flops, in file
    # order, each with the nets it drives and the nets it reads
    blocks = sorted([(match.start(), match.group(0)) for match in INSTANCE.finditer(body)] +
                    [(match.start(), match.group(0)) for match in FLOP.finditer(body)])
    drives = {}
    reads = {}
    for position, block in blocks:
        drives[position] = set()
        reads[position] = set()
        module = leading_word(block)
        if module in MODULES:
            outputs = output_ports(os.path.join(os.path.dirname(source), f"{module}.sv"), module)
            for port, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", block):
                (drives if port in outputs else reads)[position].update(names_in(connection) - ports)
        else:
            statements = re.sub(r"\(\*.*?\*\)|@\([^)]*\)", "", block, flags=re.DOTALL)
            for assigned, value in re.findall(r"(\w+)\s*<=([^;]*);", statements):
                drives[position].add(assigned)
                reads[position].update(names_in(value) - ports)

    # The register block and whatever drives its inputs, back to the ports
    taken = {position for position, block in blocks if re.match(r"\s*zrop_apb_regs\b", block)}
    if len(taken) != 1:
        fail(f"{len(taken)} zrop_apb_regs instances in {source}, expected one")
    needed = set(reads[next(iter(taken))])
    grown = True
    while grown:
        grown = False
        for position, block in blocks:
            if position not in taken and drives[position] & needed:
                taken.add(position)
                needed |= reads[position]
                grown = True
    chosen = [block for position, block in blocks if position in taken]
    instances = [block for block in chosen if leading_word(block) in MODULES]
    nets = set().union(*(drives[position] | reads[position] for position in taken))

    declarations = []
    for net in sorted(nets):
        found = re.search(r"^[ \t]*logic\b[^;]*\b%s\b[^;]*;" % re.escape(net), body, re.MULTILINE)
        if not found:
            fail(f"{net} is connected in the crossing but declared nowhere in {source}")
        declarations.append(found.group(0).strip())

    with open(target, "w") as out:
        out.write(f"// Register crossing taken from {source.rsplit('/', 2)[-2]}/{source.rsplit('/', 1)[-1]} by "
                  "scripts/apb_crossing_wiring.py\n\n")
        for line in dict.fromkeys(declarations):
            out.write(f"  {line}\n")
        for block in chosen:
            out.write("\n" + block.rstrip() + "\n")

    kinds = ", ".join(re.match(r"\s*(\w+)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)", block, re.DOTALL).group(2)
                      for block in instances)
    print(f"apb_crossing_wiring: {len(instances)} instances ({kinds}), {len(chosen) - len(instances)} flops, "
          f"{len(nets)} nets")


if __name__ == "__main__":
    main()

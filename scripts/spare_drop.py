#!/usr/bin/env python3
# =============================================================================
# spare_drop.py : copy of a DEF without one spare cluster
# =============================================================================
"""Usage: spare_drop.py LAYOUT.def CLUSTER OUT.def

Drops the components named spare_CLUSTER_* and their connections in NETS.
Their nets stay, with routing, so that only the cells go missing.
"""

import re
import sys

TOKEN = re.compile(r"(?:\\.|[^\s\\])+")
CONNECTION = re.compile(r"\(\s+((?:\\.|[^\s\\])+)\s+(?:\\.|[^\s\\])+\s+(?:\+\s+SYNTHESIZED\s+)?\)[ \t]?")
ESCAPE = re.compile(r"\\(.)")


def plain(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def drop(source, cluster, out):
    prefix = f"spare_{cluster}_"
    section = None
    held = []
    statement = []
    kept = 0
    dropped = set()
    connections = 0
    state = "between"

    for line in source:

        # Components are held until the count is known
        if section == "COMPONENTS":
            if line.startswith("END COMPONENTS"):
                out.write(f"COMPONENTS {kept} ;\n")
                out.writelines(held)
                out.write(line)
                section = None
                continue
            statement.append(line)
            if ";" not in line:
                continue
            tokens = TOKEN.findall("".join(statement))
            if len(tokens) < 3 or tokens[0] != "-":
                raise ValueError(f"can't parse component: {''.join(statement).strip()}")
            if plain(tokens[1]).startswith(prefix):
                dropped.add(plain(tokens[1]))
            else:
                held.extend(statement)
                kept += 1
            statement = []
            continue

        if line.startswith("COMPONENTS "):
            section = "COMPONENTS"
            continue
        if line.startswith("NETS "):
            if not dropped:
                raise ValueError(f"no component named {prefix}*")
            section = "NETS"
            out.write(line)
            continue
        if section != "NETS":
            out.write(line)
            continue

        # Connections come before the first '+' of a net, routing after it
        if state == "rest":
            if ";" in line:
                state = "between"
            out.write(line)
            continue
        if line.startswith("END NETS"):
            section = None
            out.write(line)
            continue
        head = line
        tail = ""
        plus = re.search(r"(^|\s)\+(\s|$)", line)
        if plus:
            head, tail = line[:plus.start()], line[plus.start():]
            state = "rest"
        if ";" in head:
            state = "between"
        elif not plus and line.strip():
            state = "connections"

        def keep(match):
            nonlocal connections
            if plain(match.group(1)) in dropped:
                connections += 1
                return ""
            return match.group(0)

        out.write(CONNECTION.sub(keep, head) + tail)
        if state == "rest" and ";" in tail:
            state = "between"

    if section is not None:
        raise ValueError(f"{section} section has no end")
    return len(dropped), connections


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 1
    layout, cluster, target = sys.argv[1:]
    if not re.fullmatch(r"[a-z0-9]+", cluster):
        print(f"spare_drop: FAIL '{cluster}' is not a cluster id")
        return 1
    try:
        with open(layout, encoding="latin-1") as source, open(target, "w", encoding="latin-1") as out:
            cells, connections = drop(source, cluster, out)
    except (OSError, ValueError) as error:
        print(f"spare_drop: FAIL {error}")
        return 1
    print(f"spare_drop: {cells} cells of cluster {cluster} and {connections} connections dropped, {target} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())

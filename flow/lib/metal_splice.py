#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_splice.py
# Stage m4: the fix's routes spliced into the patched DEF
# ------------------------------------------------------------------

"""Replace the entries of the fix's nets in the patched DEF with the
routed ones, and add the vias that the router made.

Each net of the list must be routed in the routed DEF, with the same
pins as in the patched DEF, and no other net may change.
"""

import argparse
import re
import sys

ENTRY = re.compile(r"(?=\n\s*- )")


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n", text, re.M)
    if not match:
        raise ValueError(f"no {name} section")
    end = text.index(f"END {name}", match.end())
    return match.start(), match.end(), end, int(match.group(1))


def entries(body):
    found = {}
    for chunk in ENTRY.split(body):
        if chunk.strip():
            found[chunk.split(None, 2)[1]] = chunk
    return found


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.nets) as handle:
            names = [line.split()[-1] for line in handle if line.strip() and not line.startswith("#")]
        with open(args.patched) as handle:
            patched = handle.read()
        with open(args.routed) as handle:
            routed = handle.read()

        head, body_start, body_end, count = section(patched, "NETS")
        old = entries(patched[body_start:body_end])
        new = entries(routed[slice(*section(routed, "NETS")[1:3])])

        for name in names:
            if name not in old or name not in new:
                raise ValueError(f"net {name} is missing from the {'patched' if name not in old else 'routed'} DEF")
            if pins(old[name]) != pins(new[name]):
                raise ValueError(f"net {name} has other pins in the routed DEF")
            if "+ ROUTED" not in new[name]:
                raise ValueError(f"net {name} is not routed")
            if "+ ROUTED" in old[name]:
                raise ValueError(f"net {name} still has its old wiring in the patched DEF")
            old[name] = re.sub(r"\s*\+\s*NONDEFAULTRULE\s+\S+", "", new[name])

        body = "\n".join(chunk.strip("\n") for chunk in old.values()) + "\n"
        text = patched[:body_start] + body + patched[body_end:]
        if len(old) != count:
            raise ValueError(f"the patched DEF declares {count} nets and holds {len(old)}")

        # Vias that the router made are added to the VIAS section.
        v_head, v_start, v_end, v_count = section(text, "VIAS")
        vias = entries(text[v_start:v_end])
        routed_vias = entries(routed[slice(*section(routed, "VIAS")[1:3])]) if re.search(r"^VIAS", routed, re.M) else {}
        added = 0
        used = set()
        for name in names:
            used |= set(re.findall(r"\)\s+([A-Za-z_]\w*)", new[name]))
        for name, entry in routed_vias.items():
            if name in used and name not in vias:
                vias[name] = entry
                added += 1
            elif name in used and vias[name].split() != entry.split():
                raise ValueError(f"via {name} differs between the DEFs")
        if added:
            body = "\n".join(chunk.strip("\n") for chunk in vias.values()) + "\n"
            text = text[:v_head] + f"VIAS {len(vias)} ;\n" + body + text[v_end:]

        with open(args.out, "w") as handle:
            handle.write(text)
    except (OSError, ValueError) as error:
        print(f"metal splice: FAIL, {error}")
        return 1
    print(f"metal splice: {len(names)} nets spliced, {added} vias added, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

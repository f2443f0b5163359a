# ----------------------------------------------------------------
# used_spares.py
# List of the spare cells a fix uses, and spare pins
# ----------------------------------------------------------------

import re

SPARE_NAME = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_\d+$")

# Inputs and outputs of each spare kind
SPARE_PINS = {"flop": (("CLK", "D", "SE", "SI"), ("QN",)),
              "inv": (("A",), ("Y",)), "buf": (("A",), ("Y",)),
              "nand2": (("A", "B"), ("Y",)), "nor2": (("A", "B"), ("Y",)),
              "and2": (("A", "B"), ("Y",)), "or2": (("A", "B"), ("Y",)),
              "xor2": (("A", "B"), ("Y",)), "xnor2": (("A", "B"), ("Y",)),
              "aoi22": (("A1", "A2", "B1", "B2"), ("Y",)), "oai22": (("A1", "A2", "B1", "B2"), ("Y",)),
              "tielo": ((), ("L",)), "tiehi": ((), ("H",))}


class ListError(Exception):
    pass


def read_used_spares(path, instances):
    """Used spares as name: (kind, cluster, role), held against the design's instance names.

    Every line but a comment gives instance, kind, cluster and role, the
    role being the register that a flop becomes or the use of a gate.
    """
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise ListError(f"cannot read the list of used spares {path}: {error}")

    used = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        where = f"{path} line {number}"
        fields = line.split()
        if len(fields) != 4:
            raise ListError(f"{where} has {len(fields)} fields, not instance, kind, cluster and role: '{line}'")
        name, kind, cluster, role = fields
        if name not in instances:
            raise ListError(f"{where}: no instance {name} in the design")
        match = SPARE_NAME.match(name)
        if not match:
            raise ListError(f"{where}: {name} is not a spare cell")
        if kind != match.group(2):
            raise ListError(f"{where}: kind {kind} does not match {name}")
        if not cluster.isdigit() or int(cluster) != int(match.group(1)):
            raise ListError(f"{where}: cluster {cluster} does not match {name}")
        if name in used:
            raise ListError(f"{where}: {name} is listed twice")
        used[name] = (kind, match.group(1), role)
    return used


def live_pins(kind, net_of, tie_driven, loads):
    """Pins by which an unused spare takes part in the logic, as text.

    net_of(pin) gives the net on a pin or None, tie_driven(net) whether a
    tie cell drives it, and loads(pin, net) the other connections of the
    net by name. The inputs of a spare flop are left to the tie-low rule
    of the checks, and its clock is free.
    """
    live = []
    inputs, outputs = SPARE_PINS[kind]
    for pin in inputs if kind != "flop" else ():
        net = net_of(pin)
        if net is None:
            live.append(f"{pin} on no net")
        elif not tie_driven(net):
            live.append(f"{pin} on {net}, not driven by a tie cell")
    for pin in outputs:
        net = net_of(pin)
        if net is None:
            continue
        others = loads(pin, net)

        # A tie drives the inputs of its cluster, of which a used spare may be one.
        if kind in ("tielo", "tiehi"):
            others = [other for other in others if not SPARE_NAME.match(other)]
        if others:
            live.append(f"{pin} driving {net} ({len(others)} loads, first {others[0]})")
    return live

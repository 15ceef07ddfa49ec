import re

SPARE = re.compile(r"^spare_")
CELL = re.compile(r"^spare_(c\d{3})_(\w+)$")
FLOP = re.compile(r"^spare_c\d{3}_flop$")

# KINDS, each the LVT master of its own cell in every cluster
KINDS = {
    "nand2_0": "NAND2x2_ASAP7_75t_L",
    "nand2_1": "NAND2x2_ASAP7_75t_L",
    "nor2_0": "NOR2x1_ASAP7_75t_L",
    "nor2_1": "NOR2x1_ASAP7_75t_L",
    "inv_0": "INVx2_ASAP7_75t_L",
    "inv_1": "INVx2_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "buf": "BUFx4_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "tie": "TIELOx1_ASAP7_75t_L",
}
GATES = [kind for kind in KINDS if kind not in ("flop", "tie")]
TIED_FLOP_PINS = ("D", "SI", "SE")


def cluster_of(name):
    return CELL.match(name).group(1)


def tie_net(cluster):
    return f"spare_{cluster}_lo"


def flop_faults(masters, pins, listed):
    """Spare flops off their cluster's tie or in the chain list; pins maps an instance to {pin: net}."""
    faults = []
    for name in sorted(instance for instance in masters if FLOP.match(instance)):
        cluster = cluster_of(name)
        tie = f"spare_{cluster}_tie"
        net = tie_net(cluster)
        if masters[name] != KINDS["flop"]:
            faults.append(f"spare flop {name} is a {masters[name]}, not a {KINDS['flop']}")
        if masters.get(tie) != KINDS["tie"] or pins.get(tie, {}).get("L") != net:
            faults.append(f"spare flop {name}: its tie net {net} is not driven by the L pin of {tie} ({KINDS['tie']})")
        for pin in TIED_FLOP_PINS:
            found = pins.get(name, {}).get(pin)
            if found != net:
                faults.append(f"spare flop {name}: {pin} on {found or 'no net'}, not on the tie net {net}")
    for name in sorted(listed):
        if FLOP.match(name):
            faults.append(f"spare flop {name} stands in the chain list")
    return faults

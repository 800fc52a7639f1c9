#!/usr/bin/env python3
import sys


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def judge(name, pins, resistors):
    parent = {}
    for node in pins:
        parent[node] = node
    for a, b in resistors:
        parent.setdefault(a, a)
        parent.setdefault(b, b)
        ra, rb = find(parent, a), find(parent, b)
        if ra != rb:
            parent[ra] = rb
    return len({find(parent, pin) for pin in pins})


def plain(name):
    # the database and the SPEF escape brackets differently
    return name.replace("\\", "")


def read_terminals(path):
    # 'NET COUNT' for every signal net with two or more terminals
    terminals = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or not words[1].isdigit():
                fail(f"{path} line {number}: unparsed terminal line")
            terminals[plain(words[0])] = (int(words[1]), words[0])
    if not terminals:
        fail(f"no net in {path}")
    return terminals


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: spef_opens.py SPEF [TERMINALS], TERMINALS by default SPEF.pins")
    path = sys.argv[1]
    terminals = read_terminals(sys.argv[2] if len(sys.argv) == 3 else path + ".pins")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    names = {}
    nets = 0
    judged = 0
    opens = []
    unjudged = []
    seen = set()
    section = None
    net = None
    pins = []
    resistors = []
    in_map = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                in_map = True
                continue
            if in_map and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
                continue
            in_map = False
            if key == "*D_NET":
                if net is not None:
                    fail(f"line {number}: *D_NET inside the net {net}")
                if len(words) < 3:
                    fail(f"line {number}: unparsed *D_NET line")
                net = names.get(words[1], words[1])
                pins, resistors, section = [], [], None
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                nets += 1
                seen.add(plain(net))
                # a terminal that the network leaves out is a group of its own
                missing = max(0, terminals.get(plain(net), (0, net))[0] - len(pins))
                if section == "*RES" or resistors:
                    judged += 1
                    groups = judge(net, pins, resistors) + missing
                    if groups > 1:
                        opens.append((net, groups))
                elif missing:
                    opens.append((net, len(pins) + missing))
                elif len(pins) > 1:
                    # A net without resistors was lumped by the extractor and
                    # cannot be judged. It is counted and named, never called connected.
                    unjudged.append(net)
                net = None
                continue
            if section == "*CONN":
                if key not in ("*I", "*P") or len(words) < 3:
                    fail(f"line {number}: unparsed connection line in {net}")
                pins.append(words[1])
            elif section == "*RES":
                if len(words) < 4:
                    fail(f"line {number}: unparsed resistor line in {net}")
                resistors.append((words[1], words[2]))
    if net is not None:
        fail(f"the file ends inside the net {net}")
    if nets == 0:
        fail(f"no net in {path}")
    # a net with two or more terminals and no network at all
    for key, (count, name) in terminals.items():
        if key not in seen:
            opens.append((name, count))

    for name, groups in opens:
        print(f"open {name} groups {groups}")
    shown = " ".join(unjudged[:5]) + (" ..." if len(unjudged) > 5 else "")
    print(f"nets {nets}, judged {judged}, opens {len(opens)}, "
          f"not judged (no resistors, two or more pins) {len(unjudged)}{': ' + shown if unjudged else ''}")
    if opens:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()

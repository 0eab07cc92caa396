# ----------------------------------------------------------------------------
# def_nets.py: net entries and their wiring in a DEF
# ----------------------------------------------------------------------------

import re

WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

# A '+' or ';' that stands as a token of its own
STATEMENT_MARK = re.compile(r"(?<!\S)([+;])(?!\S)")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name):
    """Start and end offsets of the body of a DEF section"""
    head = re.search(rf"^{name} \d+ ;\n", text, re.MULTILINE)
    tail = re.search(rf"^END {name}\b", text, re.MULTILINE)
    if head is None or tail is None:
        raise ValueError(f"no {name} section")
    return head.end(), tail.start()


def net_entries(text):
    """Name, start and end offset of every entry of the NETS section"""
    begin, end = section(text, "NETS")
    entries = {}
    position = begin
    while position < end:
        line_end = text.index("\n", position) + 1
        line = text[position:line_end]
        if not line.lstrip().startswith("- "):
            raise ValueError(f"unexpected line in NETS: {line.strip()[:80]}")
        name = line.split()[1]
        start = position
        while not re.search(r"(?<!\S);\s*$", text[position:line_end]):
            position = line_end
            line_end = text.index("\n", position) + 1
        if name in entries:
            raise ValueError(f"net {name} appears twice")
        entries[name] = (start, line_end)
        position = line_end
    return entries


def wiring_spans(entry):
    """Offsets of each wiring statement, from its '+' to the next mark"""
    marks = [(match.start(), match.group(1)) for match in STATEMENT_MARK.finditer(entry)]
    spans = []
    for index, (offset, mark) in enumerate(marks[:-1]):
        keyword = entry[offset + 1:].split(None, 1)[0]
        if mark == "+" and keyword in WIRING_KEYWORDS:
            spans.append((offset, marks[index + 1][0]))
    return spans


def split_entry(entry):
    """Entry without its wiring, and the text of each wiring statement"""
    spans = wiring_spans(entry)
    head = entry
    for start, end in reversed(spans):
        head = head[:start] + head[end:]
    return head, [entry[start:end] for start, end in spans]


def connections(head):
    """Instance and pin pairs of an entry without its wiring"""
    marks = [match.start() for match in STATEMENT_MARK.finditer(head)]
    return sorted(CONNECTION.findall(head[:marks[0]] if marks else head))


def via_names(text):
    """Names of the vias that a DEF defines in its VIAS section"""
    try:
        begin, end = section(text, "VIAS")
    except ValueError:
        return set()
    return set(re.findall(r"^\s*- (\S+)", text[begin:end], re.MULTILINE))


def plain_name(name):
    """Net name without DEF escapes, as a netlist prints it"""
    return name.replace("\\", "")


def resolve_names(listed, names):
    """DEF name of each listed net, spelt with or without its escapes, and the names not found"""
    # An escaped name and a bus bit can share a plain spelling (a\[0\] and
    # a[0]), so a plain spelling must match exactly one net.
    by_plain = {}
    for name in names:
        by_plain.setdefault(plain_name(name), []).append(name)
    found = {}
    problems = []
    for name in listed:
        if name in names:
            found[name] = name
            continue
        matches = by_plain.get(plain_name(name), [])
        if len(matches) == 1:
            found[name] = matches[0]
        elif matches:
            problems.append(f"{name}: matches {len(matches)} nets ({', '.join(matches[:3])})")
        else:
            problems.append(f"{name}: no such net")
    return found, problems


def read_listed(path):
    """Net names of a list, one a line, blank lines skipped"""
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]

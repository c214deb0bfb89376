import re

# One cell a statement in a flat netlist: MASTER NAME (.PIN(NET), ...);
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def instances(text):
    """Yield (master, name, body, span) for every cell of the netlist."""
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        yield master, unescape(match.group(2)), match.group(3), match.span(3)


def connections(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}

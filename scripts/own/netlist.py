# Gate-level netlist reader

import re
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
PORT_DECLARATION = re.compile(rf"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENTIFIER})$")
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(\{{[^}}]*\}}|[^()]*?)\s*\)\s*(?:,|$)", re.S)
TOKEN = re.compile(rf"{IDENTIFIER}(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+")


class NetlistError(Exception):
    pass


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


# Read a flat netlist as written by write_verilog
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    current = None
    for raw in text.split(";"):
        statement = " ".join(raw.split())
        if not statement:
            continue
        if statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            name = statement.split()[1].split("(")[0]
            current = {"name": name, "ports": {}, "instances": [], "assigns": []}
            modules[name] = current
            continue
        if current is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:80]}")
        match = PORT_DECLARATION.match(statement)
        if match:
            direction, msb, lsb, name = match.groups()
            current["ports"][plain(name)] = (direction, None if msb is None else (int(msb), int(lsb)))
            continue
        if re.match(r"^wire\b", statement):
            continue
        if statement.startswith("assign "):
            parts = statement[len("assign "):].split("=")
            if len(parts) != 2:
                raise NetlistError(f"{path}: unread assignment: {statement[:80]}")
            current["assigns"].append((bit_name(parts[0]), bit_name(parts[1])))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: unread statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for connection in CONNECTION.finditer(body):
            pin, value = connection.groups()
            value = value.strip()
            if value.startswith("{"):
                bits = [bit_name(token) for token in TOKEN.findall(value[1:-1])]
            elif value == "":
                bits = [None]
            else:
                bits = [bit_name(value)]
            pins[plain(pin)] = bits
        if CONNECTION.sub("", body).strip(" ,"):
            raise NetlistError(f"{path}: unread connections of {name}")
        current["instances"].append((master, plain(name), pins))
    return modules


def bit_name(text):
    text = text.strip()
    match = re.match(rf"^({IDENTIFIER})\s*\[(\d+)\]$", text)
    if match:
        return f"{plain(match.group(1))}[{match.group(2)}]"
    if re.match(r"^\d+'[bh]", text):
        return text
    if not re.match(rf"^{IDENTIFIER}$", text):
        raise NetlistError(f"unread net name: {text[:80]}")
    return plain(text)


# Pins of a module instance, bit by bit, named as the module's own nets
def instance_bits(pins, ports):
    bits = {}
    for pin, nets in pins.items():
        if pin not in ports:
            raise NetlistError(f"pin {pin} is not a port of the block")
        direction, width = ports[pin]
        if width is None:
            bits[pin] = (direction, nets[0])
            continue
        msb, lsb = width
        indices = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
        if len(nets) != len(indices):
            raise NetlistError(f"pin {pin} has {len(nets)} bits for a port of {len(indices)}")
        for index, net in zip(indices, nets):
            bits[f"{pin}[{index}]"] = (direction, net)
    return bits

import os
import re

from def_reader import Unreadable, read_text, section


# CELL PINS
def lef_pin_directions(paths):
    directions = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(INPUT|OUTPUT|INOUT)", pin_body)
                use = re.search(r"USE\s+(POWER|GROUND)", pin_body)
                if use:
                    continue
                if not direction:
                    raise Unreadable(f"pin {name}/{pin} in {path} has no DIRECTION")
                pins[pin] = direction[1]
            directions[name] = pins
    return directions


# VERILOG
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_verilog(path):
    tokens = [token for token in TOKEN.findall(read_text(path)) if not token.startswith(("//", "/*"))]
    if "module" not in tokens:
        raise Unreadable(f"{path} holds no module")
    modules = tokens.count("module")
    if modules != 1:
        raise Unreadable(f"{path} holds {modules} modules, a flat netlist has one")
    position = tokens.index(";", tokens.index("module")) + 1
    ports = {}
    instances = {}
    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            return ports, instances
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if token in ("input", "output", "inout", "wire"):
            names = [name for name in statement[1:] if name not in (",",)]
            if names and names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                bits = range(min(msb, lsb), max(msb, lsb) + 1)
                names = names[5:]
            else:
                bits = None
            if token != "wire":
                for name in names:
                    if bits is None:
                        ports[name] = (token, name)
                    else:
                        for bit in bits:
                            ports[f"{name}[{bit}]"] = (token, f"{name}[{bit}]")
            continue
        if token == "assign":
            raise Unreadable(f"{path}: assign statements are not read ({' '.join(statement[:8])})")
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise Unreadable(f"{path}: unparsed statement {' '.join(statement[:12])}")
        master, name = statement[0], statement[1].lstrip("\\")
        pins = {}
        index = 3
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise Unreadable(f"{path}: unparsed connection in {name}: {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            close = body.index(")", index + 2)
            expression = body[index + 3:close]
            index = close + 1
            if not expression:
                continue
            if expression[0] == "{" and expression[-1] == "}":
                # A bus pin takes a concatenation, most significant bit first.
                parts = split_concatenation(expression[1:-1], path, name, pin)
                for bit, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = net_name(part, path, name, pin)
            else:
                pins[pin] = net_name(expression, path, name, pin)
        instances[name] = (master, pins)
    raise Unreadable(f"{path}: endmodule is missing")


def split_concatenation(tokens, path, name, pin):
    parts = [[]]
    for token in tokens:
        if token == ",":
            parts.append([])
        else:
            parts[-1].append(token)
    if any(not part for part in parts):
        raise Unreadable(f"{path}: empty element in the concatenation on {name}/{pin}")
    return parts


def net_name(expression, path, name, pin):
    if len(expression) == 1:
        net = expression[0].lstrip("\\")
    elif len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        net = f"{expression[0].lstrip(chr(92))}[{expression[2]}]"
    else:
        raise Unreadable(f"{path}: unparsed net expression on {name}/{pin}: {' '.join(expression[:12])}")
    if re.match(r"\d+'", net):
        net = "constant " + net
    return net


# DEF
def read_def_netlist(path):
    text = read_text(path)
    _, body = section(text, "COMPONENTS")
    masters = {}
    for statement in body.split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if head:
            masters[head[1]] = head[2]
        elif statement.strip():
            raise Unreadable(f"unparsed COMPONENTS statement: {statement.strip()[:120]}")
    _, body = section(text, "PINS")
    ports = {}
    for statement in body.split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(INPUT|OUTPUT|INOUT)", statement, re.S)
        if head:
            if "USE POWER" in statement or "USE GROUND" in statement:
                continue
            ports[head[1].replace("\\", "")] = (head[3].lower(), head[2].replace("\\", ""))
        elif statement.strip():
            if re.search(r"USE\s+(POWER|GROUND)", statement):
                continue
            raise Unreadable(f"unparsed PINS statement: {statement.strip()[:120]}")
    _, body = section(text, "NETS")
    instances = {name: (master, {}) for name, master in masters.items()}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", statement)
        if not head:
            raise Unreadable(f"unparsed NETS statement: {statement[:120]}")
        net = head[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2]):
            if inst == "PIN":
                continue
            if inst not in instances:
                raise Unreadable(f"net {net} names component {inst}, which COMPONENTS lacks")
            instances[inst][1][pin] = net
    clean = {}
    for name, (master, pins) in instances.items():
        clean[name.replace("\\", "")] = (master, {pin: net.replace("\\", "") for pin, net in pins.items()})
    return ports, clean


def read_netlist(path):
    if path.endswith(".def"):
        return read_def_netlist(path)
    if path.endswith(".v"):
        return read_verilog(path)
    raise Unreadable(f"{path} is neither a Verilog netlist (.v) nor a DEF")


def platform_cell_lefs(platform_dir):
    paths = sorted(os.path.join(platform_dir, "lef", name) for name in os.listdir(os.path.join(platform_dir, "lef"))
                   if name.endswith(".lef") and "tech" not in name)
    if not paths:
        raise Unreadable(f"no cell LEF under {platform_dir}/lef")
    return paths

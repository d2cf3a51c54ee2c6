import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(tool, message):
    print(f"FAIL: {tool}: {message}")
    sys.exit(1)


def read(tool, path):
    try:
        return open(path).read()
    except OSError as error:
        fail(tool, f"cannot read {path}: {error}")


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match, match.group(1), match.group(2).strip(), pins


def drivers(text):
    found = {}
    for match, master, name, pins in instances(text):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                found[net] = (match, master, name, pins)
    return found


# a pin connection rewritten inside one instance
def reconnect(tool, text, match, pin, net):
    if net.startswith("\\"):
        net += " "
    body = match.group(0)
    changed, count = PIN.subn(lambda found: f".{pin}({net})" if found.group(1) == pin else found.group(0), body)
    if count == 0 or changed == body:
        fail(tool, f"pin {pin} of {match.group(2).strip()} not found")
    return text[:match.start()] + changed + text[match.end():]


def write(tool, path, text):
    with open(path, "w") as out:
        out.write(text)


# lines added at the end of the module that holds a position in the text
def append_to_module(tool, text, position, lines):
    end = text.find("\nendmodule", position)
    if end < 0 or re.search(r"^module\s", text[position:end], re.M):
        fail(tool, "no end of the module around the edited instance")
    return text[:end] + "\n" + "\n".join(lines) + text[end:]

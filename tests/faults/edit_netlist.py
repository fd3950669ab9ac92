import re
import sys


def statement(text, instance):
    """Start and end of the instance's statement, found by its escaped or plain name."""
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no instance {instance} in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def first_instance(text, name_pattern, master_pattern=r"\w+"):
    match = re.search(r"^\s*(" + master_pattern + r")\s+\\?(\S*" + name_pattern + r"\S*)\s*\(", text, re.M)
    if not match:
        sys.exit(f"no instance matches {name_pattern}")
    return match.group(2)


def connection(text, instance, pin):
    start, end = statement(text, instance)
    match = re.search(r"\." + pin + r"\s*\(\s*(.*?)\s*\)\s*[,)]", text[start:end], re.S)
    if not match:
        sys.exit(f"{instance} has no pin {pin}")
    return match.group(1)


def reconnect(text, instance, pin, net):
    start, end = statement(text, instance)
    body, count = re.subn(r"(\." + pin + r"\s*\()\s*.*?\s*(\)\s*[,)])", lambda m: m.group(1) + net + m.group(2),
                          text[start:end], count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{instance} has no pin {pin}")
    return text[:start] + body + text[end:]


def add_before_end(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + lines + text[end:]

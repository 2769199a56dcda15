#!/usr/bin/env python3
"""Aalst-ENC array forms whose register names differ between RTL readers"""
import argparse
import re
import sys

MISS = 1
BROKEN = 2

DECLARATION = re.compile(r"^(?:(?:input|output|inout)\s+)?(?:logic|reg|bit|wire)\b")
PACKED = re.compile(r"\s*(\[[^\[\]]*\])")
NAME = re.compile(r"\s*([A-Za-z_]\w*)")
PARAMETER = re.compile(r"\b(?:parameter|localparam)\s+(?:int\s+|integer\s+|logic\s*(?:\[[^\]]*\]\s*)?)?(\w+)\s*=\s*([^,;)]+)")
LOOP = re.compile(r"\bfor\s*\(\s*(?:genvar\s+|int\s+|integer\s+)?(\w+)\s*=")
GENVAR = re.compile(r"\bgenvar\s+([\w\s,]+);")


class CannotRun(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def statements(text):
    """Yield (line, statement) for every ';'-ended statement, with the line it starts on."""
    line = 1
    start = 0
    for index, char in enumerate(text):
        if char == ";":
            chunk = text[start:index]
            lead = len(chunk) - len(chunk.lstrip())
            yield line + chunk[:lead].count("\n"), chunk.strip()
            line += chunk.count("\n")
            start = index + 1


def evaluate(expression, values):
    expression = expression.strip()
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if "clog2" in expression:
        return None
    for name in names:
        if name not in values:
            return None
    try:
        return int(eval(expression, {"__builtins__": {}}, dict(values)))
    except Exception:
        return None


def range_size(text, values):
    body = text.strip()[1:-1]
    if ":" not in body:
        value = evaluate(body, values)
        return value
    high, low = body.split(":", 1)
    high, low = evaluate(high, values), evaluate(low, values)
    if high is None or low is None:
        return None
    return abs(high - low) + 1


def parse_declaration(statement):
    """Return (packed ranges, [(name, unpacked ranges)]) or None if the statement is no declaration."""
    head = DECLARATION.match(statement)
    if not head:
        return None
    rest = statement[head.end():]
    rest = re.sub(r"^\s*(signed|unsigned)\b", "", rest)
    packed = []
    while True:
        match = PACKED.match(rest)
        if not match:
            break
        packed.append(match.group(1))
        rest = rest[match.end():]
    names = []
    for part in split_top(rest):
        part = part.split("=", 1)[0]
        match = NAME.match(part)
        if not match:
            raise ValueError(part)
        tail = part[match.end():]
        unpacked = []
        while True:
            dim = PACKED.match(tail)
            if not dim:
                break
            unpacked.append(dim.group(1))
            tail = tail[dim.end():]
        if tail.strip():
            raise ValueError(part)
        names.append((match.group(1), unpacked))
    if not names:
        raise ValueError(statement)
    return packed, names


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part for part in parts if part.strip()]


def selects(text, name):
    """Yield the index expressions of every use of name[...][...]."""
    for match in re.finditer(r"\b%s\s*\[" % re.escape(name), text):
        expressions, start = [], match.end() - 1
        while start < len(text) and text[start] == "[":
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "[":
                    depth += 1
                elif text[index] == "]":
                    depth -= 1
                    if depth == 0:
                        break
            expressions.append(text[start + 1:index])
            start = index + 1
            while start < len(text) and text[start] in " \t":
                start += 1
        yield expressions, text.count("\n", 0, match.start()) + 1


def constant(expression, known):
    """True if the expression holds only numbers, parameters and loop variables."""
    words = re.sub(r"\d*'[sS]?[dhbDHB][0-9a-fA-F_xzXZ]+|\$clog2|\b\d+\b", " ", expression)
    return all(word in known for word in re.findall(r"[A-Za-z_]\w*", words))


def check_file(path):
    text = strip_comments(open(path).read())
    values, fixed = {}, {}
    for match in PARAMETER.finditer(text):
        value = evaluate(match.group(2), values)
        if value is not None:
            values[match.group(1)] = value
            if match.group(0).startswith("localparam"):
                fixed[match.group(1)] = value
    loops = set(LOOP.findall(text))
    for match in GENVAR.finditer(text):
        loops.update(word.strip() for word in match.group(1).split(","))

    findings = []
    for line, statement in statements(text):
        statement = re.sub(r"^(?:(?:begin|end|else)\s*(?::\s*\w+)?\s+)+", "", statement)
        statement = re.sub(r"^\s*(?:always_comb|always_ff\s*@\([^)]*\))\s+", "", statement)
        try:
            declaration = parse_declaration(statement)
        except ValueError:
            raise CannotRun(f"{path}:{line}: cannot read the declaration '{statement[:80]}'")
        if declaration is None:
            continue
        packed, names = declaration
        for name, unpacked in names:
            assigned = re.search(r"\b%s\b[^;=<]*<=" % re.escape(name), text) is not None
            if len(unpacked) > 1:
                findings.append(f"{path}:{line}: {name} has {len(unpacked)} unpacked dimensions")
            elif len(unpacked) == 1 and not packed and assigned:
                findings.append(f"{path}:{line}: {name} is an unpacked array of 1-bit registers")
            # Check the inner dimensions, which a reader that flattens the array can read past into the next element.
            inner = set(range(1, len(unpacked))) | set(range(len(unpacked) + 1, len(unpacked) + len(packed)))
            dims = unpacked + packed
            for expressions, use in selects(text, name):
                for position, expression in enumerate(expressions[:len(dims)]):
                    if position not in inner or ":" in expression:
                        continue
                    size = range_size(dims[position], fixed)
                    if size is not None and size & (size - 1) == 0:
                        continue
                    if constant(expression, set(values) | loops):
                        continue
                    findings.append(f"{path}:{use}: {name}[{expression.strip()}] can pass the end of "
                                    f"{dims[position]} ({size or 'a parameter of'} entries)")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the files show a finding")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    findings = []
    try:
        for path in args.files:
            print(f"checking {path}")
            findings += check_file(path)
    except (CannotRun, OSError) as error:
        print(f"ERROR: {error}")
        return BROKEN
    for finding in findings:
        print(finding)
    print(f"{len(findings)} findings in {len(args.files)} files")
    if args.expect_failure:
        if findings:
            print("array check failed on the bad input, as it must")
            return 0
        print("ERROR: the bad input gave no finding")
        return MISS
    return MISS if findings else 0


if __name__ == "__main__":
    sys.exit(main())

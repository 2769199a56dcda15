#!/usr/bin/env python3
"""Array forms that the RTL readers name or index differently.

For each SystemVerilog file this lists every array declared with more than
one unpacked dimension, and every read or write whose index can pass the end
of its dimension. The Yosys Verilog reader flattens the first kind into words
of its own numbering, and reads or writes the second kind in the next element
of the vector, where the language gives x or drops the write.

Indexes are bounded from the declared widths of the signals in them, the
ranges of the loops around them and the constants of the file. An index that
can't be bounded, or a declaration or expression that the scan can't read,
fails the run (exit 2), so a file passes only when every index was bounded.
"""
import argparse
import re
import sys

KEYWORDS_TYPE = {"logic", "reg", "bit", "wire"}
KEYWORDS_INT = {"int", "integer", "genvar"}
KEYWORDS_SKIP = {"signed", "unsigned", "var", "automatic", "static", "const"}
DIRECTIONS = {"input", "output", "inout", "ref"}
RESERVED = KEYWORDS_TYPE | KEYWORDS_INT | KEYWORDS_SKIP | DIRECTIONS | {
    "module", "endmodule", "begin", "end", "if", "else", "for", "case", "endcase", "default", "assign",
    "always", "always_ff", "always_comb", "always_latch", "posedge", "negedge", "or", "and", "function",
    "endfunction", "return", "localparam", "parameter", "typedef", "enum", "generate", "endgenerate",
    "unique", "priority", "casez", "casex", "initial", "while", "repeat", "forever", "task", "endtask"}

TOKEN = re.compile(r"""
    (?P<cast>(?:\d+|[A-Za-z_]\w*)\s*'(?=\s*\())
  | (?P<number>(?:\d[\d_]*)?\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[01xXzZ](?![\w(])|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][\w$]*(?:::[A-Za-z_]\w*)?|\\\S+)
  | (?P<op>\+:|-:|<<<|>>>|<<|>>|<=|>=|==|!=|===|!==|&&|\|\||\*\*|\+\+|--|[-+*/%&|^~!<>=?:;,.()\[\]{}#@'])
  """, re.VERBOSE)


class ScanError(Exception):
    pass


def strip_comments(text):
    """Blank out comments and strings, keeping every newline."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', blank, text, flags=re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        space = re.match(r"\s+", text[position:])
        if space:
            line += space.group(0).count("\n")
            position += space.end()
            continue
        if text[position] == "`":
            # a directive takes its whole line
            end = text.find("\n", position)
            end = len(text) if end < 0 else end
            tokens.append(("directive", text[position:end], line))
            position = end
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise ScanError(f"line {line}: can't read '{text[position:position + 20]}'")
        kind = match.lastgroup
        tokens.append((kind, re.sub(r"\s+", "", match.group(0)), line))
        line += match.group(0).count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Value:
    """An interval of unsigned values with the width of its expression."""

    def __init__(self, low, high, width):
        self.low, self.high, self.width = low, high, width

    def wrapped(self):
        if self.width and (self.low < 0 or self.high >= 1 << self.width):
            return Value(0, (1 << self.width) - 1, self.width)
        return self

    def exact(self):
        return self.low == self.high


def literal(text):
    """Value of a number token."""
    if re.fullmatch(r"'[01xXzZ]", text):
        if text[1] in "xXzZ":
            raise ScanError(f"unknown literal {text}")
        return Value(int(text[1]), int(text[1]), 1)
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if match:
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        value = int(match.group(3).replace("_", ""), base)
        width = int(match.group(1)) if match.group(1) else 32
        return Value(value, value, width)
    if re.fullmatch(r"\d[\d_]*", text):
        value = int(text.replace("_", ""))
        return Value(value, value, 32)
    raise ScanError(f"can't read the number {text}")


class Scanner:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.tokens = tokenize(strip_comments(handle.read()))
        self.constants = {}
        self.types = {}
        self.declarations = {}
        self.loops = {}
        self.findings = []
        self.errors = []
        self.guards = []
        self.overrides = {}
        self.declared_at = {}

    # expressions

    def parse_expression(self, start, stop, at_index):
        """Evaluate tokens[start:stop] to a Value; names are bounded as at token at_index."""
        self.cursor = start
        self.stop = stop
        self.at_index = at_index
        value = self.ternary()
        if self.cursor != stop:
            raise ScanError(f"line {self.tokens[self.cursor][2]}: can't read '{self.tokens[self.cursor][1]}' in an index")
        return value

    def peek(self):
        return self.tokens[self.cursor][1] if self.cursor < self.stop else None

    def take(self, expected=None):
        token = self.tokens[self.cursor]
        if self.cursor >= self.stop or (expected is not None and token[1] != expected):
            raise ScanError(f"line {token[2]}: expected '{expected}' near '{token[1]}'")
        self.cursor += 1
        return token

    def ternary(self):
        condition = self.binary(0)
        if self.peek() == "?":
            self.take("?")
            first = self.ternary()
            self.take(":")
            second = self.ternary()
            if condition.exact():
                return first if condition.low else second
            width = max(first.width, second.width)
            return Value(min(first.low, second.low), max(first.high, second.high), width)
        return condition

    LEVELS = [["||"], ["&&"], ["|"], ["^"], ["&"], ["==", "!=", "===", "!=="], ["<", ">", "<=", ">="],
              ["<<", ">>", "<<<", ">>>"], ["+", "-"], ["*", "/", "%"]]

    def binary(self, level):
        if level == len(self.LEVELS):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in self.LEVELS[level]:
            operator = self.take()[1]
            right = self.binary(level + 1)
            left = self.combine(operator, left, right)
        return left

    def combine(self, operator, left, right):
        width = max(left.width, right.width)
        if left.exact() and right.exact():
            a, b = left.low, right.low
            results = {"+": lambda: a + b, "-": lambda: a - b, "*": lambda: a * b,
                       "/": lambda: a // b, "%": lambda: a % b, "<<": lambda: a << b, ">>": lambda: a >> b,
                       "<<<": lambda: a << b, ">>>": lambda: a >> b, "&": lambda: a & b, "|": lambda: a | b,
                       "^": lambda: a ^ b, "==": lambda: int(a == b), "!=": lambda: int(a != b),
                       "===": lambda: int(a == b), "!==": lambda: int(a != b), "<": lambda: int(a < b),
                       ">": lambda: int(a > b), "<=": lambda: int(a <= b), ">=": lambda: int(a >= b),
                       "&&": lambda: int(bool(a) and bool(b)), "||": lambda: int(bool(a) or bool(b))}
            value = results[operator]()
            if operator in ("<<", ">>", "<<<", ">>>"):
                width = left.width
            if operator in ("==", "!=", "===", "!==", "<", ">", "<=", ">=", "&&", "||"):
                return Value(value, value, 1)
            # constant arithmetic is exact, as elaboration computes it in 32 bits
            return Value(value, value, width)
        if operator in ("==", "!=", "===", "!==", "<", ">", "<=", ">=", "&&", "||"):
            return Value(0, 1, 1)
        if operator == "+":
            return Value(left.low + right.low, left.high + right.high, width).wrapped()
        if operator == "-":
            return Value(left.low - right.high, left.high - right.low, width).wrapped()
        if operator == "*":
            corners = [left.low * right.low, left.low * right.high, left.high * right.low, left.high * right.high]
            return Value(min(corners), max(corners), width).wrapped()
        if operator in ("<<", "<<<") and right.exact():
            return Value(left.low << right.low, left.high << right.low, left.width).wrapped()
        if operator in (">>", ">>>") and right.exact():
            return Value(left.low >> right.low, left.high >> right.low, left.width)
        if operator == "&" and left.low >= 0 and right.low >= 0:
            return Value(0, min(left.high, right.high), width)
        if operator in ("|", "^") and left.low >= 0 and right.low >= 0:
            return Value(0, (1 << max(left.high, right.high).bit_length()) - 1, width)
        if width:
            return Value(0, (1 << width) - 1, width)
        raise ScanError(f"can't bound '{operator}'")

    def unary(self):
        token = self.peek()
        if token in ("~", "!", "-", "+", "&", "|", "^"):
            self.take()
            value = self.unary()
            if token == "!" or token in ("&", "|", "^"):
                return Value(0, 1, 1) if not value.exact() else Value(int(token == "!" and value.low == 0), int(token == "!" and value.low == 0), 1)
            if token == "+":
                return value
            if value.exact():
                result = (~value.low if token == "~" else -value.low) & ((1 << value.width) - 1)
                return Value(result, result, value.width)
            return Value(0, (1 << value.width) - 1, value.width)
        return self.primary()

    def primary(self):
        kind, text, line = self.tokens[self.cursor]
        if self.cursor >= self.stop:
            raise ScanError(f"line {line}: an index ends early")
        if text == "(":
            self.take("(")
            value = self.ternary()
            self.take(")")
            return value
        if text == "{":
            return self.concatenation()
        if kind == "number":
            self.take()
            return literal(text)
        if kind == "cast":
            self.take()
            size_text = text[:-1]
            self.take("(")
            inner = self.ternary()
            self.take(")")
            if size_text.isdigit():
                width = int(size_text)
            elif size_text in self.constants and self.constants[size_text].exact():
                width = self.constants[size_text].low
            elif size_text in ("signed", "unsigned"):
                return inner
            else:
                raise ScanError(f"line {line}: can't read the cast {text}")
            if inner.low >= 0 and inner.high < 1 << width:
                return Value(inner.low, inner.high, width)
            return Value(0, (1 << width) - 1, width)
        if kind == "name":
            self.take()
            if text == "$clog2":
                self.take("(")
                inner = self.ternary()
                self.take(")")
                if not inner.exact():
                    raise ScanError(f"line {line}: $clog2 of a signal")
                value = max(0, (inner.low - 1).bit_length())
                return Value(value, value, 32)
            if self.peek() == "(":
                raise ScanError(f"line {line}: can't bound the call {text}()")
            return self.reference(text, line)
        raise ScanError(f"line {line}: can't read '{text}' in an index")

    def concatenation(self):
        self.take("{")
        first = self.ternary()
        if self.peek() == "{":
            # replication
            if not first.exact():
                raise ScanError("a replication count that is no constant")
            inner = self.concatenation()
            self.take("}")
            parts = [inner] * first.low
        else:
            parts = [first]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.ternary())
            self.take("}")
        low = high = width = 0
        for part in parts:
            if part.width >= 32 and not part.exact():
                raise ScanError("an unsized part in a concatenation")
            low = (low << part.width) | part.low
            high = (high << part.width) | part.high
            width += part.width
        return Value(low, high, width)

    def reference(self, name, line):
        """Value of a name with its selects, as seen at token self.at_index."""
        loop = self.overrides.get(name)
        if loop is None:
            loop = self.loop_for(name, self.at_index)
        if loop is not None:
            value = loop
        elif name in self.constants:
            value = self.constants[name]
        else:
            declaration = self.declaration_for(name, self.at_index)
            if declaration is None:
                raise ScanError(f"line {line}: '{name}' is declared nowhere before this index")
            dimensions = list(declaration["unpacked"]) + list(declaration["packed"])
            while self.peek() == "[":
                if not dimensions:
                    raise ScanError(f"line {line}: more selects of {name} than dimensions")
                select_start = self.cursor
                end = self.matching(self.cursor)
                part = self.select_width(select_start + 1, end - 1, line)
                self.cursor = end
                dimensions.pop(0)
                if part is not None:
                    width = part * declaration["element"] * self.product(dimensions)
                    return Value(0, (1 << width) - 1, width)
            width = declaration["element"] * self.product(dimensions)
            return Value(0, (1 << width) - 1, width)
        while self.peek() == "[":
            # a bit of a constant or loop index
            start = self.cursor
            self.cursor = self.matching(self.cursor)
            if not value.exact():
                return Value(0, 1, 1)
            saved = (self.cursor, self.stop)
            bit = self.parse_expression(start + 1, self.cursor - 1, self.at_index)
            self.cursor, self.stop = saved
            if not bit.exact():
                return Value(0, 1, 1)
            value = Value((value.low >> bit.low) & 1, (value.low >> bit.low) & 1, 1)
        return value

    @staticmethod
    def product(dimensions):
        result = 1
        for low, high in dimensions:
            result *= high - low + 1
        return result

    def select_width(self, start, stop, line):
        """Width of a part select between start and stop, or None for a one-element select."""
        for position in range(start, stop):
            if self.tokens[position][1] in ("+:", "-:"):
                saved = (self.cursor, self.stop)
                width = self.parse_expression(position + 1, stop, self.at_index)
                self.cursor, self.stop = saved
                if not width.exact():
                    raise ScanError(f"line {line}: a part select of no constant width")
                return width.low
        depth = 0
        for position in range(start, stop):
            text = self.tokens[position][1]
            depth += text in "([{"
            depth -= text in ")]}"
            if text == ":" and depth == 0 and not self.in_ternary(start, position):
                saved = (self.cursor, self.stop)
                left = self.parse_expression(start, position, self.at_index)
                right = self.parse_expression(position + 1, stop, self.at_index)
                self.cursor, self.stop = saved
                if not (left.exact() and right.exact()):
                    raise ScanError(f"line {line}: a range select of no constant bounds")
                return abs(left.low - right.low) + 1
        return None

    def in_ternary(self, start, position):
        depth = 0
        questions = 0
        for index in range(start, position):
            text = self.tokens[index][1]
            depth += text in "([{"
            depth -= text in ")]}"
            if text == "?" and depth == 0:
                questions += 1
            if text == ":" and depth == 0:
                questions -= 1
        return questions > 0

    def matching(self, position):
        """Index after the bracket that closes the one at position."""
        depth = 0
        while position < len(self.tokens):
            text = self.tokens[position][1]
            if text in ("[", "(", "{"):
                depth += 1
            elif text in ("]", ")", "}"):
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1
        raise ScanError("a bracket is never closed")

    def loop_for(self, name, at_index):
        best = None
        for start, end, value in self.loops.get(name, []):
            if start <= at_index < end:
                best = value
        return best

    def declaration_for(self, name, at_index):
        candidates = self.declarations.get(name, [])
        best = candidates[0] if candidates else None
        for declaration in candidates:
            if declaration["at"] <= at_index:
                best = declaration
        return best

    # declarations

    def constant(self, start, stop):
        return self.parse_expression(start, stop, start)

    def dimension(self, start, stop, line):
        """Range [a:b] or size [N] between the brackets at start and stop."""
        depth = 0
        for position in range(start + 1, stop - 1):
            text = self.tokens[position][1]
            depth += text in "([{"
            depth -= text in ")]}"
            if text == ":" and depth == 0:
                left = self.constant(start + 1, position)
                right = self.constant(position + 1, stop - 1)
                if not (left.exact() and right.exact()):
                    raise ScanError(f"line {line}: a dimension of no constant bounds")
                return (min(left.low, right.low), max(left.low, right.low))
        size = self.constant(start + 1, stop - 1)
        if not size.exact():
            raise ScanError(f"line {line}: a dimension of no constant size")
        return (0, size.low - 1)

    def read_dimensions(self, position, line):
        dimensions = []
        while self.tokens[position][1] == "[":
            end = self.matching(position)
            dimensions.append(self.dimension(position, end, line))
            position = end
        return dimensions, position

    def skip_value(self, position):
        """Index of the ',' ';' or ')' that ends an initial or default value."""
        depth = 0
        while True:
            text = self.tokens[position][1]
            if text in ("(", "[", "{"):
                depth += 1
            elif text in (")", "]", "}"):
                if depth == 0:
                    return position
                depth -= 1
            elif text in (",", ";") and depth == 0:
                return position
            elif self.tokens[position][0] == "end":
                raise ScanError("a value runs to the end of the file")
            position += 1

    def read_parameters(self, position):
        """localparam or parameter with its names; returns the index after them."""
        line = self.tokens[position][2]
        position += 1
        width = 32
        while self.tokens[position][1] in KEYWORDS_TYPE | KEYWORDS_SKIP | {"int", "integer"}:
            position += 1
        packed, position = self.read_dimensions(position, line)
        if packed:
            width = self.product(packed)
        if self.tokens[position][0] == "name" and self.tokens[position + 1][0] == "name":
            # a parameter of a named type
            if self.tokens[position][1] in self.types:
                width = self.types[self.tokens[position][1]]
            position += 1
        while True:
            name = self.tokens[position][1]
            if self.tokens[position + 1][1] != "=":
                raise ScanError(f"line {line}: can't read the parameter {name}")
            end = self.skip_value(position + 2)
            try:
                value = self.constant(position + 2, end)
                self.constants[name] = Value(value.low, value.high, width)
            except ScanError:
                self.constants.pop(name, None)
            position = end
            if self.tokens[position][1] == "," and self.tokens[position + 1][0] == "name" \
                    and self.tokens[position + 2][1] == "=" and self.tokens[position + 1][1] not in RESERVED:
                position += 1
                continue
            return position

    def read_enum(self, position):
        """typedef enum TYPE [dims] { members } name;"""
        line = self.tokens[position][2]
        position += 2
        while self.tokens[position][1] in KEYWORDS_TYPE | KEYWORDS_SKIP | {"int"}:
            position += 1
        packed, position = self.read_dimensions(position, line)
        width = self.product(packed) if packed else 32
        if self.tokens[position][1] != "{":
            raise ScanError(f"line {line}: can't read the enum")
        end = self.matching(position)
        position += 1
        next_value = 0
        while position < end - 1:
            name = self.tokens[position][1]
            if self.tokens[position + 1][1] == "=":
                stop = self.skip_value(position + 2)
                stop = min(stop, end - 1)
                next_value = self.constant(position + 2, stop).low
                position = stop
            else:
                position += 1
            self.constants[name] = Value(next_value, next_value, width)
            next_value += 1
            if self.tokens[position][1] == ",":
                position += 1
        type_name = self.tokens[end][1]
        self.types[type_name] = width
        return end + 1

    def read_declaration(self, position):
        """A declaration of signals; returns the index after it."""
        line = self.tokens[position][2]
        start = position
        if self.tokens[position][1] in self.types:
            element = self.types[self.tokens[position][1]]
            position += 1
        elif self.tokens[position][1] in ("int", "integer"):
            element = 32
            position += 1
        else:
            element = 1
            position += 1
        while self.tokens[position][1] in KEYWORDS_SKIP | KEYWORDS_TYPE:
            position += 1
        packed, position = self.read_dimensions(position, line)
        while True:
            kind, name, name_line = self.tokens[position]
            if kind != "name" or name in RESERVED:
                raise ScanError(f"line {name_line}: can't read a declaration at '{name}'")
            if self.tokens[position + 1][1] == "(":
                # a function's return type
                return position + 1
            self.declared_at[position] = None
            unpacked, position = self.read_dimensions(position + 1, name_line)
            self.declarations.setdefault(name, []).append(
                {"at": start, "line": name_line, "packed": packed, "unpacked": unpacked, "element": element})
            if len(unpacked) > 1:
                shape = "".join(f"[{low}:{high}]" for low, high in unpacked)
                self.findings.append((name_line, f"{name} has {len(unpacked)} unpacked dimensions {shape}"))
            if self.tokens[position][1] == "=":
                position = self.skip_value(position + 1)
            text = self.tokens[position][1]
            following = self.tokens[position + 1]
            if text == "," and following[0] == "name" and following[1] not in RESERVED \
                    and following[1] not in self.types and self.tokens[position + 2][1] in (",", ";", ")", "[", "="):
                position += 1
                continue
            if text in (",", ";", ")"):
                return position
            raise ScanError(f"line {name_line}: can't read a declaration at '{text}'")

    def read_loop(self, position):
        """for (init; test; step): the loop variable's range over the loop's body."""
        line = self.tokens[position][2]
        open_at = position + 1
        close_at = self.matching(open_at)
        header = [token[1] for token in self.tokens[open_at + 1:close_at - 1]]
        offset = open_at + 1
        if header and header[0] in ("int", "genvar", "integer"):
            header = header[1:]
            offset += 1
        if len(header) < 3 or header[1] != "=":
            raise ScanError(f"line {line}: can't read the loop header")
        name = header[0]
        first_semicolon = header.index(";")
        second_semicolon = header.index(";", first_semicolon + 1)
        begin = self.constant(offset + 2, offset + first_semicolon)
        test = header[first_semicolon + 1:second_semicolon]
        if len(test) < 3 or test[0] != name or test[1] not in ("<", "<=", ">", ">="):
            raise ScanError(f"line {line}: can't read the loop test")
        bound = self.constant(offset + first_semicolon + 3, offset + second_semicolon)
        step = "".join(header[second_semicolon + 1:])
        if not (begin.exact() and bound.exact()):
            raise ScanError(f"line {line}: a loop of no constant bounds")
        if test[1] == "<":
            low, high = begin.low, bound.low - 1
        elif test[1] == "<=":
            low, high = begin.low, bound.low
        elif test[1] == ">":
            low, high = bound.low + 1, begin.low
        else:
            low, high = bound.low, begin.low
        if step not in (f"{name}++", f"++{name}", f"{name}--", f"--{name}", f"{name}+=1", f"{name}-=1",
                        f"{name}={name}+1", f"{name}={name}-1"):
            raise ScanError(f"line {line}: can't read the loop step '{step}'")
        end = self.body_end(close_at)
        if low <= high:
            self.loops.setdefault(name, []).append((open_at, end, Value(low, high, 32)))
        return close_at

    def body_end(self, position):
        """Index after the statement that starts at position."""
        text = self.tokens[position][1]
        if text in ("unique", "priority"):
            return self.body_end(position + 1)
        if text == "begin":
            depth = 0
            while True:
                text = self.tokens[position][1]
                if text == "begin":
                    depth += 1
                elif text == "end":
                    depth -= 1
                    if depth == 0:
                        return position + 1
                elif self.tokens[position][0] == "end":
                    raise ScanError("a block is never closed")
                position += 1
        if text in ("case", "casez", "casex"):
            depth = 0
            while True:
                text = self.tokens[position][1]
                if text in ("case", "casez", "casex"):
                    depth += 1
                elif text == "endcase":
                    depth -= 1
                    if depth == 0:
                        return position + 1
                elif self.tokens[position][0] == "end":
                    raise ScanError("a case is never closed")
                position += 1
        if text == "if":
            after = self.body_end(self.matching(position + 1))
            if self.tokens[after][1] == "else":
                return self.body_end(after + 1)
            return after
        if text == "for":
            return self.body_end(self.matching(position + 1))
        depth = 0
        while True:
            text = self.tokens[position][1]
            if text in ("(", "[", "{"):
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
            elif text == ";" and depth == 0:
                return position + 1
            elif self.tokens[position][0] == "end":
                raise ScanError("a statement is never closed")
            position += 1

    def read_if(self, position):
        """Keep the condition of an if over its branches, to narrow loop indexes under it."""
        close_at = self.matching(position + 1)
        condition = (position + 2, close_at - 1)
        then_end = self.body_end(close_at)
        self.guards.append((close_at, then_end, condition, True))
        if self.tokens[then_end][1] == "else":
            self.guards.append((then_end + 1, self.body_end(then_end + 1), condition, False))

    def loop_names(self, start, stop, at_index):
        return {self.tokens[place][1] for place in range(start, stop)
                if self.tokens[place][0] == "name" and self.loop_for(self.tokens[place][1], at_index) is not None}

    def bounded_index(self, start, stop, at_index):
        """Value of an index, taking each loop value that the enclosing conditions let through."""
        guards = [guard for guard in self.guards if guard[0] <= at_index < guard[1]]
        names = self.loop_names(start, stop, at_index)
        for guard in guards:
            names |= self.loop_names(guard[2][0], guard[2][1], at_index)
        names = sorted(names)
        if not names:
            return self.parse_expression(start, stop, at_index)
        ranges = [self.loop_for(name, at_index) for name in names]
        combinations = 1
        for value in ranges:
            combinations *= value.high - value.low + 1
        if combinations > 65536:
            return self.parse_expression(start, stop, at_index)
        result = None
        for number in range(combinations):
            self.overrides = {}
            rest = number
            for name, value in zip(names, ranges):
                size = value.high - value.low + 1
                self.overrides[name] = Value(value.low + rest % size, value.low + rest % size, 32)
                rest //= size
            try:
                reachable = True
                for guard_start, guard_end, (condition_start, condition_stop), taken in guards:
                    try:
                        condition = self.parse_expression(condition_start, condition_stop, at_index)
                    except ScanError:
                        continue
                    if condition.exact() and bool(condition.low) != taken:
                        reachable = False
                        break
                if not reachable:
                    continue
                value = self.parse_expression(start, stop, at_index)
            finally:
                self.overrides = {}
            if result is None:
                result = value
            else:
                result = Value(min(result.low, value.low), max(result.high, value.high), max(result.width, value.width))
        return result if result is not None else Value(0, 0, 32)

    def read_use(self, position):
        """Check every index of one use of a declared array; returns the index after it."""
        kind, name, line = self.tokens[position]
        declaration = self.declaration_for(name, position)
        dimensions = list(declaration["unpacked"]) + list(declaration["packed"])
        previous = self.tokens[position - 1][1]
        cursor = position + 1
        selects = []
        while self.tokens[cursor][1] == "[":
            end = self.matching(cursor)
            selects.append((cursor, end))
            cursor = end
        following = self.tokens[cursor][1]
        write = following in ("<=", "=") and previous in (";", "begin", "else", ")", "end", ":", "{", ",")
        for number, (start, end) in enumerate(selects):
            if number >= len(dimensions):
                break
            low, high = dimensions[number]
            body = (start + 1, end - 1)
            texts = [token[1] for token in self.tokens[body[0]:body[1]]]
            extent = 0
            if "+:" in texts or "-:" in texts:
                split = body[0] + (texts.index("+:") if "+:" in texts else texts.index("-:"))
                width = self.parse_expression(split + 1, body[1], start)
                base = self.bounded_index(body[0], split, start)
                if not width.exact():
                    raise ScanError(f"line {line}: a part select of {name} of no constant width")
                if self.tokens[split][1] == "+:":
                    index = Value(base.low, base.high + width.low - 1, base.width)
                else:
                    index = Value(base.low - width.low + 1, base.high, base.width)
                extent = 1
            else:
                colon = None
                depth = 0
                for place in range(body[0], body[1]):
                    text = self.tokens[place][1]
                    depth += text in "([{"
                    depth -= text in ")]}"
                    if text == ":" and depth == 0 and not self.in_ternary(body[0], place):
                        colon = place
                if colon is not None:
                    left = self.bounded_index(body[0], colon, start)
                    right = self.bounded_index(colon + 1, body[1], start)
                    index = Value(min(left.low, right.low), max(left.high, right.high), 32)
                    extent = 1
                else:
                    index = self.bounded_index(body[0], body[1], start)
            if index.low < low or index.high > high:
                what = "write" if write else "read"
                shown = " ".join(texts)
                self.findings.append((line, f"{what} of {name}: index [{shown}] reaches {index.low} to "
                                            f"{index.high} in dimension {number + 1} [{low}:{high}]"))
            if extent:
                break
        return position + 1

    def scan(self):
        self.scan_pass(False)
        self.scan_pass(True)

    def scan_pass(self, uses):
        position = 0
        tokens = self.tokens
        while tokens[position][0] != "end":
            kind, text, line = tokens[position]
            try:
                if uses:
                    if position in self.declared_at:
                        position = self.read_dimensions(position + 1, line)[1]
                        continue
                    if kind == "name" and tokens[position + 1][1] == "[" and self.declaration_for(text, position) \
                            and tokens[position - 1][1] != ".":
                        position = self.read_use(position)
                        continue
                    if kind == "name" and tokens[position + 1][1] == "[" and self.loop_for(text, position) is None \
                            and text not in self.constants and text not in RESERVED and tokens[position - 1][1] != ".":
                        raise ScanError(f"line {line}: '{text}' is indexed but declared nowhere")
                    position += 1
                    continue
                if text in ("localparam", "parameter"):
                    position = self.read_parameters(position)
                    continue
                if text == "if" and tokens[position + 1][1] == "(":
                    self.read_if(position)
                    position += 1
                    continue
                if text == "typedef":
                    if tokens[position + 1][1] != "enum":
                        raise ScanError(f"line {line}: can't read a typedef other than enum")
                    position = self.read_enum(position)
                    continue
                if text == "for":
                    position = self.read_loop(position)
                    continue
                if text in KEYWORDS_TYPE or (text in ("int", "integer") and tokens[position - 1][1] != "(") \
                        or (text in self.types and tokens[position + 1][0] == "name"):
                    position = self.read_declaration(position)
                    continue
                if text == "genvar":
                    position = self.skip_value(position)
                    continue
            except ScanError as error:
                message = str(error)
                if not message.startswith("line"):
                    message = f"line {line}: {message}"
                self.errors.append(message)
                position = self.skip_statement(position)
                continue
            position += 1

    def skip_statement(self, position):
        while self.tokens[position][0] != "end" and self.tokens[position][1] != ";":
            position += 1
        return position + 1 if self.tokens[position][0] != "end" else position


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if some file has a finding")
    arguments = parser.parse_args()

    findings = 0
    errors = 0
    for path in arguments.files:
        print(f"scanning {path}")
        try:
            scanner = Scanner(path)
            scanner.scan()
        except (ScanError, OSError) as error:
            print(f"{path}: ERROR {error}")
            errors += 1
            continue
        for line, message in sorted(scanner.findings):
            print(f"{path}:{line}: {message}")
        for message in scanner.errors:
            print(f"{path}: ERROR {message}")
        findings += len(scanner.findings)
        errors += len(scanner.errors)

    print(f"{len(arguments.files)} files, {findings} findings, {errors} unread")
    if errors:
        print("FAIL: some lines could not be read, so their indexes are unchecked")
        sys.exit(2)
    if arguments.expect_failure:
        if findings:
            print("array forms check failed on the bad input, as it must")
            sys.exit(0)
        print("FAIL: the bad input passed")
        sys.exit(1)
    if findings:
        print("FAIL: arrays that the RTL readers name or index differently")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()

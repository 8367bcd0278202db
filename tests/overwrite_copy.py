# Overwrite copy of the sequencer

import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODULE = "seq_ctrl"
SOURCE = "seq_ctrl.sv"
TOP = "dottyback.sv"
RESET = "rst_n"
SEED_PLUSARG = "overwrite_seed"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<number>\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | '[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
               | \d[\d_]*(?:\.\d+)? | '[01xXzZ](?![\w']))
  | (?P<name>\$?[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<op><<<= | >>>= | <<= | >>= | <<< | >>> | === | !== | ==\? | !=\? | == | != | <= | >= | && | \|\| | \+\+ | --
           | \+= | -= | \*= | /= | &= | \|= | \^= | -> | << | >> | :: | \*\* | \+: | -: | '
           | [-+*/%&|^~!?:;,.()\[\]{}@\#=<>])
""", re.X | re.S)

DATA_TYPES = {"logic", "bit", "reg", "int", "integer", "byte", "shortint", "longint"}
ASSIGNMENTS = {"<=", "=", "+=", "-=", "*=", "/=", "&=", "|=", "^=", "<<=", ">>="}
CLOSERS = {"(": ")", "[": "]", "{": "}"}


class ParseError(Exception):
    pass


class Token:
    def __init__(self, kind, text, line):
        self.kind, self.text, self.line = kind, text, line


def tokenize(text, path):
    tokens = []
    at = 0
    line = 1
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise ParseError(f"{path}:{line}: character {text[at]!r} is not SystemVerilog that this reader knows")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, match.group(), line))
        line += match.group().count("\n")
        at = match.end()
    return tokens


# Statement tree of the always_ff blocks and tasks
class Node:
    def __init__(self, kind, line, **fields):
        self.kind, self.line = kind, line
        self.__dict__.update(fields)


class Parser:
    def __init__(self, tokens, path):
        self.tokens, self.path, self.at = tokens, path, 0
        self.types = {}

    def fail(self, message, token=None):
        token = token or self.peek()
        line = token.line if token else "end"
        raise ParseError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def text(self, ahead=0):
        token = self.peek(ahead)
        return token.text if token else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail(f"file ends where {expected or 'more text'} was expected")
        if expected is not None and token.text != expected:
            self.fail(f"'{expected}' expected, found '{token.text}'")
        self.at += 1
        return token

    # Take a bracketed group whole, and return the tokens inside it
    def group(self):
        opener = self.take()
        if opener.text not in CLOSERS:
            self.fail(f"'(', '[' or '{{' expected, found '{opener.text}'", opener)
        stack = [CLOSERS[opener.text]]
        inside = []
        while stack:
            token = self.take()
            if token.text in CLOSERS:
                stack.append(CLOSERS[token.text])
            elif token.text in (")", "]", "}"):
                if token.text != stack[-1]:
                    self.fail(f"'{stack[-1]}' expected, found '{token.text}'", token)
                stack.pop()
                if not stack:
                    break
            inside.append(token)
        return inside

    # Take tokens up to a stop word at bracket depth 0, which stays unread
    def until(self, stops, ternary_colon=False):
        taken = []
        questions = 0
        while True:
            token = self.peek()
            if token is None:
                self.fail(f"file ends before {' or '.join(sorted(stops))}")
            if token.text in CLOSERS:
                start = self.at
                self.group()
                taken += self.tokens[start:self.at]
                continue
            if token.text in (")", "]", "}"):
                self.fail(f"unbalanced '{token.text}'", token)
            if token.text == "?" and ternary_colon:
                questions += 1
            elif token.text == ":" and ternary_colon and questions:
                questions -= 1
                taken.append(self.take())
                continue
            if token.text in stops:
                return taken
            taken.append(self.take())

    def label(self):
        if self.text() == ":":
            self.take()
            self.take()

    # One declaration: TYPE [signed] [packed]... NAME [unpacked]... [= VALUE] {, NAME ...} ;
    def declaration(self):
        first = self.take()
        kind = first.text
        if self.text() == "::":
            self.fail("package-scoped types are not read")
        signed = False
        if self.text() in ("signed", "unsigned"):
            signed = self.take().text == "signed"
        packed = []
        while self.text() == "[":
            packed.append(self.group())
        names = []
        while True:
            token = self.take()
            if token.kind != "name":
                self.fail(f"declared name expected after {kind}, found '{token.text}'", token)
            unpacked = []
            while self.text() == "[":
                unpacked.append(self.group())
            if self.text() == "=":
                self.take()
                self.until({",", ";"})
            names.append({"name": token.text, "type": kind, "signed": signed, "packed": packed,
                          "unpacked": unpacked, "line": token.line})
            if self.take().text == ";":
                return names
            if self.tokens[self.at - 1].text != ",":
                self.fail("',' or ';' expected in a declaration", self.tokens[self.at - 1])

    def is_declaration(self):
        word = self.text()
        if word in DATA_TYPES or word in self.types:
            return self.peek(1) is not None and (self.peek(1).kind == "name" or self.text(1) in ("[", "signed",
                                                                                                 "unsigned"))
        return False

    def statement(self):
        token = self.peek()
        if token is None:
            self.fail("file ends inside a statement")
        word = token.text
        if word in ("unique", "unique0", "priority"):
            self.take()
            if self.text() not in ("if", "case", "casez", "casex"):
                self.fail(f"'{word}' before '{self.text()}'")
            return self.statement()
        if word == "begin":
            self.take()
            self.label()
            body = []
            locals_ = []
            while self.text() != "end":
                if self.is_declaration():
                    locals_ += self.declaration()
                else:
                    body.append(self.statement())
            self.take("end")
            self.label()
            return Node("block", token.line, body=body, locals=locals_)
        if word == "if":
            self.take()
            condition = self.group()
            then = self.statement()
            otherwise = None
            if self.text() == "else":
                self.take()
                otherwise = self.statement()
            return Node("if", token.line, condition=condition, then=then, otherwise=otherwise)
        if word in ("case", "casez", "casex"):
            self.take()
            subject = self.group()
            if self.text() in ("inside", "matches"):
                self.fail(f"case ... {self.text()} is not read")
            items = []
            while self.text() != "endcase":
                if self.text() == "default":
                    self.take()
                    if self.text() == ":":
                        self.take()
                    labels = []
                else:
                    labels = self.until({":"}, ternary_colon=True)
                    self.take(":")
                items.append((labels, self.statement()))
            self.take("endcase")
            return Node("case", token.line, subject=subject, items=items)
        if word == "for":
            self.take()
            header = self.group()
            return Node("for", token.line, header=header, body=self.statement())
        if word == ";":
            self.take()
            return Node("empty", token.line)
        if word == "return":
            self.take()
            self.until({";"})
            self.take(";")
            return Node("return", token.line)
        if word == "{":
            parts = split_commas(self.group())
            names = [part[0].text for part in parts if part and part[0].kind == "name"]
            if len(names) != len(parts):
                self.fail("concatenation target with an element that is not a variable", token)
            operator = self.text()
            if operator not in ASSIGNMENTS:
                self.fail("concatenation that is not an assignment target", token)
            self.take()
            value = self.until({";"})
            self.take(";")
            return Node("assign", token.line, target=[token], names=names, operator=operator, value=value,
                        last_line=self.tokens[self.at - 1].line)
        if token.kind == "name" and word.startswith("$"):
            self.take()
            arguments = self.group() if self.text() == "(" else []
            self.take(";")
            return Node("system", token.line, name=word, arguments=arguments)
        if token.kind == "name" and word not in KEYWORDS:
            start = self.at
            self.take()
            while self.text() in ("[", "."):
                if self.text() == "[":
                    self.group()
                else:
                    self.take(".")
                    if self.take().kind != "name":
                        self.fail("field name expected after '.'")
            operator = self.text()
            target = self.tokens[start:self.at]
            if operator in ASSIGNMENTS:
                self.take()
                value = self.until({";"})
                self.take(";")
                return Node("assign", token.line, target=target, names=[word], operator=operator, value=value,
                            last_line=self.tokens[self.at - 1].line)
            if operator in ("++", "--"):
                self.take()
                self.take(";")
                return Node("assign", token.line, target=target, names=[word], operator=operator, value=[],
                            last_line=token.line)
            if len(target) == 1 and operator in ("(", ";"):
                arguments = self.group() if operator == "(" else []
                self.take(";")
                return Node("call", token.line, name=word, arguments=arguments)
            self.fail(f"statement at '{word}' is neither an assignment nor a task call")
        self.fail(f"statement '{word}' is not read by this script")


KEYWORDS = {"begin", "end", "if", "else", "case", "casez", "casex", "endcase", "for", "foreach", "while", "do",
            "repeat", "forever", "fork", "join", "join_any", "join_none", "return", "break", "continue", "disable",
            "wait", "assert", "assume", "cover", "force", "release", "assign", "deassign", "default", "unique",
            "unique0", "priority", "always", "always_ff", "always_comb", "always_latch", "initial", "final",
            "function", "endfunction", "task", "endtask", "module", "endmodule", "generate", "endgenerate",
            "typedef", "localparam", "parameter", "genvar", "automatic", "static", "input", "output", "inout", "ref",
            "posedge", "negedge", "inside", "void", "struct", "enum", "union", "packed", "signed", "unsigned"}


# Module items: declarations, typedefs, tasks, functions and always blocks; continuous assignments and assertions
# are passed over
def read_module(tokens, path):
    parser = Parser(tokens, path)
    while parser.peek() is not None and not (parser.text() == "module" and parser.text(1) == MODULE):
        parser.at += 1
    if parser.peek() is None:
        raise ParseError(f"{path}: no module {MODULE}")
    parser.take("module")
    parser.take(MODULE)
    module = {"parameters": {}, "declarations": {}, "typedefs": {}, "tasks": {}, "functions": {}, "blocks": [],
              "header_end": None, "localparams": {}, "end_line": None}

    # Parameters and ports
    if parser.text() == "#":
        parser.take("#")
        for entry in split_commas(parser.group()):
            words = [token.text for token in entry]
            if words[:1] != ["parameter"] or "=" not in words:
                parser.fail(f"parameter '{' '.join(words)}' is not read", entry[0])
            module["parameters"][words[words.index("=") - 1]] = entry[words.index("=") + 1:]
    ports = parser.group()
    module["header_end"] = parser.take(";").line
    for entry in split_commas(ports):
        if entry[0].text not in ("input", "output", "inout"):
            parser.fail(f"port '{' '.join(token.text for token in entry)}' is not an ANSI port", entry[0])
        sub = Parser(entry[1:] + [Token("op", ";", entry[-1].line)], path)
        sub.types = parser.types
        for declared in sub.declaration():
            declared["port"] = entry[0].text
            module["declarations"][declared["name"]] = declared

    # Items up to endmodule
    while True:
        token = parser.peek()
        if token is None:
            parser.fail("no endmodule")
        word = token.text
        if word == "endmodule":
            module["end_line"] = token.line
            break
        if word == "always_ff":
            parser.take()
            parser.take("@")
            event = parser.group()
            if [t.text for t in event] != ["posedge", "clk"]:
                parser.fail(f"always_ff on '{' '.join(t.text for t in event)}', not posedge clk", token)
            body = parser.statement()
            if body.kind != "block":
                parser.fail("always_ff without begin and end", token)
            module["blocks"].append({"line": token.line, "body": body, "end_line": parser.tokens[parser.at - 1].line})
        elif word == "always_comb":
            parser.take()
            parser.statement()
        elif word in ("always", "always_latch", "initial", "final", "generate", "genvar", "fork"):
            parser.fail(f"'{word}' in {MODULE} is not read by this script")
        elif word in ("task", "function"):
            name, routine = read_routine(parser)
            module["tasks" if word == "task" else "functions"][name] = routine
        elif word == "assign":
            parser.take()
            parser.until({";"})
            parser.take(";")
        elif word in ("localparam", "parameter"):
            parser.take()
            entry = parser.until({";"})
            parser.take(";")
            words = [t.text for t in entry]
            if "=" in words:
                module["localparams"][words[words.index("=") - 1]] = entry[words.index("=") + 1:]
        elif word == "typedef":
            parser.take()
            read_typedef(parser, module)
        elif word in ("assert", "assume", "cover") or (token.kind == "name" and parser.text(1) == ":"
                                                       and parser.text(2) in ("assert", "assume", "cover")):
            parser.until({";"})
            parser.take(";")
        elif parser.is_declaration():
            for declared in parser.declaration():
                module["declarations"][declared["name"]] = declared
        else:
            parser.fail(f"module item '{word}' is not read by this script")
    return module


# A task or function: its name, the names local to it and its statements
def read_routine(parser):
    start = parser.take()
    closing = "end" + start.text
    header = []
    while parser.text() not in ("(", ";"):
        if parser.text() == "[":
            parser.group()
        else:
            header.append(parser.take())
    if not header or header[-1].kind != "name":
        parser.fail(f"{start.text} without a name", start)
    name = header[-1].text
    arguments = parser.group() if parser.text() == "(" else []
    parser.take(";")
    locals_ = {name} | {argument_name(entry, parser) for entry in split_commas(arguments)}
    body = []
    while parser.text() != closing:
        if parser.is_declaration():
            locals_ |= {declared["name"] for declared in parser.declaration()}
        else:
            body.append(parser.statement())
    parser.take(closing)
    return name, {"line": start.line, "locals": locals_, "body": Node("block", start.line, body=body, locals=[])}


def argument_name(entry, parser):
    depth = 0
    for token in reversed(entry):
        if token.text in ("]", ")", "}"):
            depth += 1
        elif token.text in CLOSERS:
            depth -= 1
        elif depth == 0:
            if token.kind != "name":
                parser.fail(f"argument without a name at '{token.text}'", token)
            return token.text
    parser.fail("empty argument")


def read_typedef(parser, module):
    start = parser.peek()
    if parser.text() == "enum":
        parser.take()
        base = [parser.take().text]
        packed = []
        while parser.text() == "[":
            packed.append(parser.group())
        if base[0] not in DATA_TYPES:
            parser.fail(f"enum base type {base[0]} is not read", start)
        parser.group()
        name = parser.take().text
        module["typedefs"][name] = {"kind": "enum", "packed": packed, "base": base[0]}
    elif parser.text() == "struct":
        parser.take()
        parser.take("packed")
        inside = parser.group()
        sub = Parser(inside, parser.path)
        sub.types = parser.types
        fields = []
        while sub.peek() is not None:
            if not sub.is_declaration():
                sub.fail(f"struct field '{sub.text()}' is not read")
            fields += sub.declaration()
        name = parser.take().text
        module["typedefs"][name] = {"kind": "struct", "fields": fields}
    else:
        declared = parser.declaration()
        if len(declared) != 1:
            parser.fail("typedef of more than one name", start)
        module["typedefs"][declared[0]["name"]] = {"kind": "alias", "declared": declared[0]}
        parser.types[declared[0]["name"]] = True
        return
    parser.take(";")
    parser.types[name] = True


def split_commas(tokens):
    entries, depth, current = [], 0, []
    for token in tokens:
        if token.text in CLOSERS:
            depth += 1
        elif token.text in (")", "]", "}"):
            depth -= 1
        if token.text == "," and depth == 0:
            entries.append(current)
            current = []
        else:
            current.append(token)
    if current:
        entries.append(current)
    return entries


# Integer value of a dimension or parameter expression
def evaluate(tokens, values, path):
    words = []
    for token in tokens:
        if token.kind == "name":
            if token.text not in values:
                raise ParseError(f"{path}:{token.line}: no value for {token.text}")
            words.append(str(values[token.text]))
        elif token.kind == "number" and re.fullmatch(r"\d+", token.text):
            words.append(token.text)
        elif token.text in ("+", "-", "*", "(", ")"):
            words.append(token.text)
        elif token.text == "/":
            words.append("//")
        else:
            raise ParseError(f"{path}:{token.line}: '{token.text}' in a size expression is not read")
    return int(eval(" ".join(words), {"__builtins__": {}}))


def dimension(tokens, values, path):
    parts = split_at_colon(tokens)
    if len(parts) == 1:
        return evaluate(parts[0], values, path)
    high, low = (evaluate(part, values, path) for part in parts)
    return abs(high - low) + 1


def split_at_colon(tokens):
    depth = 0
    for index, token in enumerate(tokens):
        if token.text in CLOSERS:
            depth += 1
        elif token.text in (")", "]", "}"):
            depth -= 1
        elif token.text == ":" and depth == 0:
            return [tokens[:index], tokens[index + 1:]]
    return [tokens]


def packed_width(declared, module, values, path):
    width = 1
    for dims in declared["packed"]:
        width *= dimension(dims, values, path)
    kind = declared["type"]
    if kind in ("logic", "bit", "reg"):
        return width
    if kind in ("int", "integer"):
        return 32 * width
    typedef = module["typedefs"].get(kind)
    if typedef is None:
        raise ParseError(f"{path}:{declared['line']}: type {kind} is not read")
    if typedef["kind"] == "enum":
        return width * packed_width({"type": typedef["base"], "packed": typedef["packed"], "line": declared["line"]},
                                    module, values, path)
    if typedef["kind"] == "struct":
        return width * sum(packed_width(field, module, values, path) * element_count(field, module, values, path)
                           for field in typedef["fields"])
    return width * packed_width(typedef["declared"], module, values, path)


def element_count(declared, module, values, path):
    count = 1
    for dims in unpacked_dims(declared, module):
        count *= dimension(dims, values, path)
    return count


def unpacked_dims(declared, module):
    dims = list(declared["unpacked"])
    typedef = module["typedefs"].get(declared["type"])
    if typedef and typedef["kind"] == "alias":
        dims += typedef["declared"]["unpacked"]
    return dims


# Walk a statement in a context: "reset" in the branch of if (!rst_n), "run" in its else, "every" outside it
def walk(node, context, module, found, block, locals_, conditional, path, stack=()):
    if node.kind == "block":
        inner = locals_ | {declared["name"] for declared in node.locals}
        for statement in node.body:
            walk(statement, context, module, found, block, inner, conditional, path, stack)
    elif node.kind == "if":
        if mentions_reset(node.condition):
            raise ParseError(f"{path}:{node.line}: the reset {RESET} is read below the top of an always_ff block "
                             f"or in a task")
        walk(node.then, context, module, found, block, locals_, True, path, stack)
        if node.otherwise is not None:
            walk(node.otherwise, context, module, found, block, locals_, True, path, stack)
    elif node.kind == "case":
        if mentions_reset(node.subject):
            raise ParseError(f"{path}:{node.line}: case on the reset {RESET}")
        for labels, statement in node.items:
            walk(statement, context, module, found, block, locals_, True, path, stack)
    elif node.kind == "for":
        header = [token.text for token in node.header]
        loop_names = set()
        if header[:1] in (["int"], ["integer"], ["genvar"]) and len(header) > 1:
            loop_names.add(header[1])
        elif header:
            loop_names.add(header[0])
        walk(node.body, context, module, found, block, locals_ | loop_names, conditional, path, stack)
    elif node.kind == "assign":
        if mentions_reset(node.value) or mentions_reset(node.target[1:]):
            raise ParseError(f"{path}:{node.line}: the reset {RESET} is read in an assignment")
        for name in node.names:
            if name in locals_:
                continue
            if name not in module["declarations"]:
                raise ParseError(f"{path}:{node.line}: assignment to {name}, which is not declared in the module")
            entry = found.setdefault(name, {"blocks": set(), "reset_lines": [], "cleared": False, "reset_whole": False})
            entry["blocks"].add(block)
            if context == "reset":
                entry["reset_lines"].append((node.line, node.last_line, len(node.names)))
                entry["reset_whole"] |= not conditional
            elif (context == "every" and not conditional and node.operator in ("<=", "=")
                  and constant(node.value, module)):
                entry["cleared"] = True
    elif node.kind == "call":
        if mentions_reset(node.arguments):
            raise ParseError(f"{path}:{node.line}: the reset {RESET} is passed to task {node.name}")
        task = module["tasks"].get(node.name)
        if task is None:
            raise ParseError(f"{path}:{node.line}: call of {node.name}, which is not a task of the module")
        if node.name in stack:
            raise ParseError(f"{path}:{node.line}: task {node.name} calls itself")
        walk(task["body"], context, module, found, block, task["locals"], conditional, path, stack + (node.name,))
    elif node.kind in ("system", "empty", "return"):
        return
    else:
        raise ParseError(f"{path}:{node.line}: statement {node.kind} is not read")


def mentions_reset(tokens):
    return any(token.text == RESET for token in tokens)


def is_reset_test(node):
    return node.kind == "if" and [token.text for token in node.condition] == ["!", RESET]


def constant(tokens, module):
    return bool(tokens) and all(token.kind == "number" or token.text in module["localparams"] for token in tokens)


# Registers of every always_ff block, and how each is reset
def registers(module, path):
    # Functions may only write their own names
    for name, function in module["functions"].items():
        written = {}
        walk(function["body"], "function", module, written, None, function["locals"], False, path)
        if written:
            raise ParseError(f"{path}:{function['line']}: function {name} writes {', '.join(sorted(written))}")

    # Walk each block: before the reset test, its reset branch and its else branch
    found = {}
    for number, block in enumerate(module["blocks"]):
        body = block["body"]
        tests = [index for index, statement in enumerate(body.body) if is_reset_test(statement)]
        if len(tests) > 1:
            raise ParseError(f"{path}:{block['line']}: always_ff with more than one if (!{RESET})")
        if tests and tests[0] != len(body.body) - 1:
            raise ParseError(f"{path}:{body.body[tests[0] + 1].line}: statement after the reset branch of an always_ff "
                             f"block")
        locals_ = {declared["name"] for declared in body.locals}
        for statement in body.body:
            if is_reset_test(statement):
                walk(statement.then, "reset", module, found, number, locals_, False, path)
                if statement.otherwise is not None:
                    walk(statement.otherwise, "run", module, found, number, locals_, False, path)
            else:
                walk(statement, "every", module, found, number, locals_, False, path)

    # A register belongs to one block, and a reset of its own acts on every reset edge
    for name, entry in found.items():
        if len(entry["blocks"]) != 1:
            lines = ", ".join(str(module["blocks"][b]["line"]) for b in sorted(entry["blocks"]))
            raise ParseError(f"{path}: {name} is written by always_ff blocks at lines {lines}")
        if entry["reset_lines"] and not entry["reset_whole"]:
            raise ParseError(f"{path}:{entry['reset_lines'][0][0]}: the reset of {name} is under a condition")
        entry["block"] = next(iter(entry["blocks"]))
        entry["reset"] = bool(entry["reset_lines"]) or entry["cleared"]
    return found


def parameter_values(module, top_text, path):
    values = {}
    top = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", top_text)
    instance = re.search(rf"{MODULE}\s*#\(\s*\.LANES\(LANES\)\s*\)", top_text)
    if not top or not instance:
        raise ParseError(f"{TOP}: no 'parameter int LANES = N' with {MODULE} #(.LANES(LANES)), for the bit counts")
    for name, tokens in module["parameters"].items():
        if name == "LANES":
            values[name] = int(top.group(1))
    for name, tokens in module["localparams"].items():
        try:
            values[name] = evaluate(tokens, values, path)
        except ParseError:
            pass
    return values


# Lines of the overwrite: a counter and seed at the top of the module, and one branch at the end of each block
def module_lines(count, width):
    words = width // 64
    return f"""
  // Overwrite of the {count} registers without reset, from a seed and the cycle count
  longint unsigned    overwrite_seed;
  longint unsigned    overwrite_cycle = 64'd0;
  logic               overwrite_edge = 1'b0;

  initial begin
    if (!$value$plusargs("{SEED_PLUSARG}=%d", overwrite_seed)) begin
      overwrite_seed = {{$urandom, $urandom}};
    end
    $display("overwrite: +{SEED_PLUSARG}=%0d, {count} registers of {MODULE} overwritten while {RESET} is low",
             overwrite_seed);
  end

  always_ff @(posedge clk) begin
    overwrite_cycle <= overwrite_cycle + 64'd1;
    overwrite_edge  <= !{RESET};
  end

  // Mix seed, cycle, register and element into {width} bits
  function automatic logic [{width - 1}:0] overwrite_value(input int register, input int element);
    longint unsigned word;
    logic [{width - 1}:0] bits;
    for (int w = 0; w < {words}; w++) begin
      word = overwrite_seed ^ (overwrite_cycle * 64'h9E3779B97F4A7C15) ^ (64'(register) << 48) ^ (64'(element) << 16)
             ^ 64'(w);
      word = (word ^ (word >> 30)) * 64'hBF58476D1CE4E5B9;
      word = (word ^ (word >> 27)) * 64'h94D049BB133111EB;
      bits[64*w +: 64] = word ^ (word >> 31);
    end
    return bits;
  endfunction
""".splitlines(keepends=True)


# Trace of each changed block's first register after every reset edge, with +overwrite_trace
def trace_lines(names, module):
    shown = []
    for name in names:
        index = "".join("[0]" for _ in unpacked_dims(module["declarations"][name], module))
        shown.append(f"{name}{index}")
    text = ", ".join(f"{item} %h" for item in shown)
    return f"""
  always @(negedge clk) begin
    if (overwrite_edge && $test$plusargs("overwrite_trace")) begin
      $display("overwrite: cycle %0d: {text}", overwrite_cycle, {", ".join(shown)});
    end
  end

""".splitlines(keepends=True)


def overwrite_lines(names, module, ids, indent):
    lines = [f"{indent}// Overwrite the registers without reset\n", f"{indent}if (!{RESET}) begin\n"]
    for name in names:
        declared = module["declarations"][name]
        dims = unpacked_dims(declared, module)
        inner = indent + "  "
        element = name
        index = "0"
        for level in range(len(dims)):
            variable = f"i{level}"
            lines.append(f"{inner}for (int {variable} = 0; {variable} < $size({name}, {level + 1}); {variable}++) "
                         f"begin\n")
            inner += "  "
            element += f"[{variable}]"
            index = f"({index}) * 64 + {variable}" if level else variable
        value = f"overwrite_value({ids[name]}, {index})"
        typedef = module["typedefs"].get(declared["type"])
        if typedef and typedef["kind"] == "enum":
            value = f"{declared['type']}'({value})"
        lines.append(f"{inner}{element} <= {value};\n")
        for level in reversed(range(len(dims))):
            inner = inner[:-2]
            lines.append(f"{inner}end\n")
    lines.append(f"{indent}end\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--out", type=Path, required=True, help="folder of the copy; the RTL goes to OUT/rtl")
    parser.add_argument("--fault", help="also overwrite this register that has a reset, and take its reset out")
    parser.add_argument("--expect", type=int, help="fail unless exactly this many registers are without reset")
    args = parser.parse_args()

    path = args.rtl / SOURCE
    try:
        if not path.is_file() or not (args.rtl / TOP).is_file():
            raise ParseError(f"no {SOURCE} or {TOP} in {args.rtl}")
        text = path.read_text()
        print(f"overwrite: reading {path}", flush=True)
        module = read_module(tokenize(text, path), path)
        found = registers(module, path)
        values = parameter_values(module, (args.rtl / TOP).read_text(), path)
        without = sorted((name for name, entry in found.items() if not entry["reset"]),
                         key=lambda name: module["declarations"][name]["line"])
        with_reset = sorted(name for name, entry in found.items() if entry["reset"])
        cleared = sorted(name for name, entry in found.items() if entry["cleared"] and not entry["reset_lines"])
        print(f"overwrite: {len(module['blocks'])} always_ff blocks, {len(module['tasks'])} tasks and "
              f"{len(module['functions'])} functions read, "
              f"{len(found)} registers: {len(with_reset)} with a reset ({len(cleared)} of them cleared on every "
              f"edge: {', '.join(cleared) or 'none'}), {len(without)} without", flush=True)
        if args.expect is not None and len(without) != args.expect:
            raise ParseError(f"{len(without)} registers without reset, {args.expect} expected")

        # Take the planted fault's reset lines out
        lines = text.splitlines(keepends=True)
        removed = set()
        overwritten = list(without)
        if args.fault:
            entry = found.get(args.fault)
            if entry is None or not entry["reset_lines"]:
                raise ParseError(f"--fault {args.fault}: not a register with a reset branch assignment")
            if entry["cleared"]:
                raise ParseError(f"--fault {args.fault}: also cleared on every edge outside the reset branch")
            for first, last, targets in entry["reset_lines"]:
                alone = re.match(rf"^\s*{args.fault}\b[^;]*<=[^;]*;\s*$", lines[first - 1])
                if first != last or targets != 1 or not alone:
                    raise ParseError(f"{path}:{first}: reset line of {args.fault} is not a statement of its own")
                removed.add(first - 1)
            overwritten.append(args.fault)
            print(f"overwrite: fault: reset of {args.fault} taken out at line "
                  f"{', '.join(str(line + 1) for line in sorted(removed))}, and {args.fault} overwritten too",
                  flush=True)

        # Report every register that the copy overwrites
        widths = {name: packed_width(module["declarations"][name], module, values, path) for name in overwritten}
        counts = {name: element_count(module["declarations"][name], module, values, path) for name in overwritten}
        rows = [f"{name}\t{counts[name]}\t{widths[name]}\t{module['blocks'][found[name]['block']]['line']}\n"
                for name in overwritten]
        print(f"overwrite: {len(overwritten)} registers, {sum(counts[n] * widths[n] for n in overwritten)} bits at "
              f"LANES={values['LANES']}", flush=True)
        for name in overwritten:
            print(f"  {name:20s} {counts[name]:3d} x {widths[name]:3d} bits  always_ff at line "
                  f"{module['blocks'][found[name]['block']]['line']}", flush=True)

        # Write the copy: the seed and counter after the ports, a branch at the end of each block, the trace last
        ids = {name: number for number, name in enumerate(overwritten, 1)}
        width = max(64, -(-max(widths.values()) // 64) * 64)
        by_block = {}
        for name in overwritten:
            by_block.setdefault(found[name]["block"], []).append(name)
        after = {module["header_end"] - 1: module_lines(len(overwritten), width)}
        before = {module["end_line"] - 1: trace_lines([names[0] for names in by_block.values()], module)}
        for number, names in by_block.items():
            block = module["blocks"][number]
            closing = lines[block["end_line"] - 1]
            if closing.strip() != "end":
                raise ParseError(f"{path}:{block['end_line']}: the always_ff block does not end on a line of its own")
            indent = closing[:len(closing) - len(closing.lstrip())] + "  "
            before[block["end_line"] - 1] = overwrite_lines(names, module, ids, indent)
        output = []
        for index, line in enumerate(lines):
            output += before.get(index, [])
            if index not in removed:
                output.append(line)
            output += after.get(index, [])
        target = args.out / "rtl"
        if target.exists():
            shutil.rmtree(target)
        shutil.copytree(args.rtl, target)
        (target / SOURCE).write_text("".join(output))
        (args.out / "registers.tsv").write_text("register\telements\tbits\talways_ff line\n" + "".join(rows))
        print(f"overwrite: copy written to {target}, {len(by_block)} always_ff blocks changed", flush=True)
    except (ParseError, OSError) as error:
        sys.exit(f"overwrite: ERROR {error}")


if __name__ == "__main__":
    main()

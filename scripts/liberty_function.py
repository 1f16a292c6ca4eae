# Liberty function parser

import re


# Boolean functions of the Liberty files
# An expression is a tuple: ("var", name), ("const", 0 or 1), ("not", x), ("and", [..]), ("or", [..]),
# ("xor", [..]).
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[()!'*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")"):
                break
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        token = peek()
        if token == "!":
            take()
            return ("not", parse_unary())
        if token == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(f"cannot read the Liberty function {text!r}")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"cannot read the Liberty function {text!r}")
        else:
            node = ("var", take())
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read the Liberty function {text!r}")
    return node

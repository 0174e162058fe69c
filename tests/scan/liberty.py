"""Liberty reader for the scan shift test."""

import re

TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n) |
    (?P<comment>/\*.*?\*/|//[^\n]*) |
    (?P<string>"(?:[^"\\]|\\.)*") |
    (?P<punct>[{}();:,]) |
    (?P<word>[^\s{}();:,"]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ''

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, key, default=None):
        return self.attributes.get(key, default)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        value = match.group(kind)
        if kind == 'string':
            value = value[1:-1].replace('\\\n', '')
        yield kind, value


def parse(text):
    stream = list(tokens(text))
    position = 0

    def parse_arguments():
        nonlocal position
        arguments = []
        position += 1
        while stream[position][1] != ')':
            if stream[position][1] != ',':
                arguments.append(stream[position][1])
            position += 1
        position += 1
        return arguments

    def parse_body(group):
        nonlocal position
        while position < len(stream):
            kind, value = stream[position]
            if value == '}':
                position += 1
                return
            key = value
            position += 1
            following = stream[position][1]
            if following == ':':
                group.attributes[key] = stream[position + 1][1]
                position += 2
                if position < len(stream) and stream[position][1] == ';':
                    position += 1
            elif following == '(':
                arguments = parse_arguments()
                if position < len(stream) and stream[position][1] == '{':
                    position += 1
                    child = Group(key, arguments)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if position < len(stream) and stream[position][1] == ';':
                        position += 1
                    group.attributes.setdefault(key, arguments)
            else:
                raise ValueError(f'unexpected token {following!r} after {key!r}')

    root = Group('root', [])
    parse_body(root)
    return root


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def cells(library_root):
    for library in library_root.children('library'):
        types = {group.name(): group for group in library.children('type')}
        for cell in library.children('cell'):
            yield cell, types

#!/usr/bin/env python3
"""Copy of a flat netlist with scan ports taken out of the comparison."""

import argparse
import re
import sys


def module_span(text, name):
    match = re.search(r'^\s*module\s+\\?' + re.escape(name) + r'\s*\(', text, re.M)
    if not match:
        sys.exit(f'module {name} not found')
    end = re.search(r'^\s*endmodule\b', text[match.end():], re.M)
    if not end:
        sys.exit(f'module {name} has no end')
    return match.start(), match.end() + end.end()


def balanced_end(text, start):
    """Index just past the parenthesis that closes the one at text[start]."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == '\\':
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == '(':
            depth += 1
        elif char == ')':
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    sys.exit('unbalanced parentheses')


def remove_output(module, port):
    # Port list
    header_end = balanced_end(module, module.index('('))
    header = module[:header_end]
    name = r'\s*\\?' + re.escape(port) + r'\s*'
    names = re.sub(r',' + name + r'(?=[,)])', '', header, count=1)
    if names == header:
        names = re.sub(r'\(' + name + r',?', '(', header, count=1)
    if names == header:
        sys.exit(f'port {port} not in the port list')
    body = module[header_end:]

    # Declaration becomes a wire, unless the netlist declares one already
    declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?)\\?' + re.escape(port) + r'\s*;', re.M)
    if not declaration.search(body):
        sys.exit(f'no output declaration of {port}')
    if re.search(r'^\s*wire\s+(?:\[[^]]*\]\s*)?\\?' + re.escape(port) + r'\s*;', body, re.M):
        body = declaration.sub('', body, count=1)
    else:
        body = declaration.sub(lambda m: m.group(1) + 'wire' + m.group(2).replace('wire', '', 1) + port + ';', body, count=1)
    return names + body


def box_widths(boxes_text, box):
    start, end = module_span(boxes_text, box)
    widths = {}
    for match in re.finditer(r'^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?\\?(\w+)\s*;',
                             boxes_text[start:end], re.M):
        high, low = match.group(2), match.group(3)
        widths[match.group(4)] = abs(int(high) - int(low)) + 1 if high else 1
    return widths


def tie_box_input(module, box, pin, width):
    instance = re.compile(r'^\s*\\?' + re.escape(box) + r'\s+(\\\S+|\w+)\s*\(', re.M)
    count = 0
    position = 0
    while True:
        match = instance.search(module, position)
        if not match:
            break
        connections_end = balanced_end(module, match.end() - 1)
        connections = module[match.end():connections_end]
        pin_match = re.search(r'\.' + re.escape(pin) + r'\s*\(', connections)
        if not pin_match:
            sys.exit(f'{box} instance {match.group(1)} has no pin {pin}')
        pin_start = match.end() + pin_match.start()
        pin_end = balanced_end(module, match.end() + pin_match.end() - 1)
        module = module[:pin_start] + f'.{pin}({width}\'b' + '0' * width + ')' + module[pin_end:]
        position = pin_start
        count += 1
    if count == 0:
        sys.exit(f'no instance of {box}')
    return module, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--top', required=True)
    parser.add_argument('--remove-output', action='append', default=[])
    parser.add_argument('--tie-box-input', action='append', default=[], metavar='BOX.PIN')
    parser.add_argument('--boxes')
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    start, end = module_span(text, args.top)
    module = text[start:end]

    for port in args.remove_output:
        module = remove_output(module, port)

    if args.tie_box_input:
        if not args.boxes:
            sys.exit('--tie-box-input needs --boxes')
        with open(args.boxes) as stream:
            boxes_text = stream.read()
        for item in args.tie_box_input:
            box, pin = item.split('.', 1)
            widths = box_widths(boxes_text, box)
            if pin not in widths:
                sys.exit(f'box {box} has no pin {pin}')
            module, count = tie_box_input(module, box, pin, widths[pin])
            print(f'{args.output}: {pin} tied to 0 at {count} instances of {box}')

    with open(args.output, 'w') as stream:
        stream.write(text[:start] + module + text[end:])


if __name__ == '__main__':
    main()

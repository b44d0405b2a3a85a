#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prefix_modules.py  Copies RTL with every module name prefixed
# ----------------------------------------------------------------------------

# Two releases of the block can then be elaborated in one simulation. Cells
# of the kit and SRAM macros keep their names, since both releases share
# their models. The copy is refused when a module name is used as anything
# other than a module, or when an instance names a module that is neither
# defined in the files nor kept.

import argparse
import pathlib
import re
import sys

IDENTIFIER = r'[A-Za-z_][A-Za-z0-9_$]*'
DEFINITION = re.compile(rf'\b(module|macromodule)\s+({IDENTIFIER})(?![A-Za-z0-9_$])')
INSTANCE = re.compile(rf'(?<![A-Za-z0-9_$.])({IDENTIFIER})(?![A-Za-z0-9_$])\s*(#\s*\((?:[^()]|\([^()]*\))*\))?'
                      rf'\s*({IDENTIFIER})(?![A-Za-z0-9_$])\s*(\[[^\]]*\]\s*)?\(')
END_LABEL = re.compile(rf'\bendmodule\s*:\s*({IDENTIFIER})')
UNSUPPORTED = re.compile(r'\b(package|interface|program|config|primitive|bind)\b|`include|`define')

KEYWORDS = {
    'always', 'always_comb', 'always_ff', 'always_latch', 'assign', 'automatic', 'begin', 'case',
    'else', 'end', 'endcase', 'endfunction', 'endgenerate', 'endmodule', 'endtask', 'for', 'function',
    'generate', 'if', 'initial', 'input', 'inout', 'int', 'logic', 'module', 'output', 'parameter',
    'localparam', 'return', 'static', 'task', 'unique', 'priority', 'void', 'wire', 'reg', 'while',
    'genvar', 'bit', 'integer', 'signed', 'unsigned', 'posedge', 'negedge', 'or', 'and', 'not',
}


def fail(message):
    print(f'prefix-modules: {message}', file=sys.stderr)
    sys.exit(1)


def code_only(text):
    """Text with comments and strings blanked, offsets kept."""
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)
    return pattern.sub(lambda match: re.sub(r'[^\n]', ' ', match.group(0)), text)


def main():
    parser = argparse.ArgumentParser(description='Copy RTL with prefixed module names')
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--keep', action='append', default=[], help='module left as it is (kit cell, macro)')
    parser.add_argument('--out', required=True, help='folder of the copies')
    parser.add_argument('--list', help='file list written for the simulator')
    parser.add_argument('files', nargs='+')
    arguments = parser.parse_args()

    if not re.fullmatch(IDENTIFIER, arguments.prefix):
        fail(f'prefix {arguments.prefix!r} does not start a legal name')

    sources = {}
    for name in arguments.files:
        path = pathlib.Path(name)
        if not path.is_file():
            fail(f'{name} is not a file')
        text = path.read_text()
        if UNSUPPORTED.search(code_only(text)):
            fail(f'{name} uses a construct whose names this copy would not follow '
                 f'({UNSUPPORTED.search(code_only(text)).group(0)})')
        sources[path] = text

    # Module definitions
    defined = {}
    for path, text in sources.items():
        for match in DEFINITION.finditer(code_only(text)):
            module = match.group(2)
            if module in defined:
                fail(f'module {module} is defined in {defined[module]} and in {path}')
            defined[module] = path
    if not defined:
        fail('the files define no module')
    for module in defined:
        if module in arguments.keep:
            fail(f'module {module} is defined in {defined[module]} but was asked to be kept')
        if arguments.prefix + module in defined:
            fail(f'{arguments.prefix + module} is already defined')

    # Instances, each of a defined or a kept module
    instances = 0
    kept = {module: 0 for module in arguments.keep}
    for path, text in sources.items():
        code = code_only(text)
        for match in INSTANCE.finditer(code):
            module = match.group(1)
            if module in KEYWORDS or match.group(3) in KEYWORDS:
                continue
            if module in defined:
                instances += 1
            elif module in kept:
                kept[module] += 1
            else:
                line = code.count('\n', 0, match.start()) + 1
                fail(f'{path}:{line}: instance {match.group(3)} of {module}, '
                     f'which is neither defined nor kept')

    # A module name anywhere else in the code would be renamed there too
    for path, text in sources.items():
        code = code_only(text)
        for module in defined:
            found = len(re.findall(rf'(?<![A-Za-z0-9_$]){re.escape(module)}(?![A-Za-z0-9_$])', code))
            expected = (defined[module] == path) + sum(
                1 for match in INSTANCE.finditer(code) if match.group(1) == module) + sum(
                1 for match in END_LABEL.finditer(code) if match.group(1) == module)
            if found != expected:
                fail(f'{path}: {module} appears {found} times in the code, '
                     f'{expected} of them as a definition or an instance')

    for module, count in kept.items():
        if count == 0:
            fail(f'kept module {module} is instantiated nowhere')

    # Copies
    out_dir = pathlib.Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    targets = [out_dir / (arguments.prefix + path.name) for path in sources]
    if len(set(targets)) != len(targets):
        fail('two files of the same name would overwrite each other')
    names = sorted(defined, key=len, reverse=True)
    rename = re.compile(r'(?<![A-Za-z0-9_$])(' + '|'.join(map(re.escape, names)) + r')(?![A-Za-z0-9_$])')
    written = []
    for path, text in sources.items():
        copy = rename.sub(lambda match: arguments.prefix + match.group(1), text)
        for match in DEFINITION.finditer(code_only(copy)):
            if not match.group(2).startswith(arguments.prefix):
                fail(f'{path}: module {match.group(2)} kept its name')
        target = out_dir / (arguments.prefix + path.name)
        target.write_text(copy)
        written.append(target)

    if arguments.list:
        pathlib.Path(arguments.list).write_text(''.join(f'{path.resolve()}\n' for path in written))

    print(f'prefix-modules: {len(defined)} modules and {instances} instances renamed with {arguments.prefix} '
          f'in {len(written)} files, kept ' + ', '.join(f'{module} ({count})' for module, count in kept.items()))


if __name__ == '__main__':
    main()

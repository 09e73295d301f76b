#!/usr/bin/env python3
"""Copy RTL files with every assert statement removed (make survivor-proofs).

The formal front end reads neither $isunknown nor property implications, and
the RTL's own assertions are checks, not design. Each assert statement, with
its else action, becomes an empty statement; nothing else changes. The script
prints the count for each file and fails where a file has the word 'assert'
left outside a comment, or where no statement was found in a file that names
one, so that a statement it could not parse is never passed over silently.
"""
import os
import re
import sys


def strip(text):
    out = []
    i = 0
    count = 0
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"|\bassert\b', re.S)
    while True:
        m = pattern.search(text, i)
        if not m:
            out.append(text[i:])
            return ''.join(out), count
        if m.group(0) != 'assert':
            out.append(text[i:m.end()])
            i = m.end()
            continue
        out.append(text[i:m.start()])
        j = m.end()
        depth = 0
        while True:
            if j >= len(text):
                raise ValueError(f'assert at offset {m.start()} has no end')
            c = text[j]
            if c == '(':
                depth += 1
            elif c == ')':
                depth -= 1
            elif c == '"':
                j = text.index('"', j + 1)
            elif c == ';' and depth == 0:
                rest = re.match(r'\s*else\b', text[j + 1:])
                if rest:
                    j = j + 1 + rest.end()
                    continue
                break
            j += 1
        out.append(';')
        i = j + 1
        count += 1


def code_words(text):
    text = re.sub(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', '', text, flags=re.S)
    return len(re.findall(r'\bassert\b', text))


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    failed = False
    for path in sys.argv[2:]:
        text = open(path).read()
        expected = code_words(text)
        stripped, count = strip(text)
        if count != expected or code_words(stripped) != 0:
            print(f'ERROR {path}: {expected} assert statements, {count} removed')
            failed = True
        open(os.path.join(out_dir, os.path.basename(path)), 'w').write(stripped)
        print(f'{os.path.basename(path)}: {count} assert statements removed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()

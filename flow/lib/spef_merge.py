#!/usr/bin/env python3
"""Parasitics for timing a change placed into a routed and extracted database.

usage: spef_merge.py START ESTIMATE OUT

START is the routed database's extracted SPEF; ESTIMATE is what OpenROAD's
estimate_parasitics -placement -spef_file writes for the changed database at the
same corner. OUT keeps START's section of every net whose connections are the same
in both, and ESTIMATE's section, converted to START's units, of every net that is
new or whose connections changed. Nets of START that are gone are left out.

read_spef replaces whatever parasitics were loaded before, so the two cannot be
read one after the other; nets missing from the SPEF that is read are timed with
pin capacitance only.
"""
import sys

UNITS = {'FS': 1e-15, 'PS': 1e-12, 'NS': 1e-9, 'US': 1e-6,
         'FF': 1e-15, 'PF': 1e-12, 'NF': 1e-9, 'UF': 1e-6,
         'OHM': 1.0, 'KOHM': 1e3, 'MOHM': 1e6, 'HENRY': 1.0, 'MH': 1e-3, 'UH': 1e-6}


def fail(message):
    print(f'spef_merge: FAIL: {message}')
    sys.exit(1)


def plain(name):
    """A name without SPEF escapes, for comparing the two writers' spellings."""
    out, skip = [], False
    for char in name:
        if char == '\\' and not skip:
            skip = True
            continue
        out.append(char)
        skip = False
    return ''.join(out)


def read(path):
    """Header lines, name map, units and the nets' sections of a SPEF file."""
    header, names, units, nets = [], {}, {}, {}
    section, current = None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if current is None and not line.startswith('*D_NET'):
                header.append(line)
                if not words:
                    continue
                if words[0] in ('*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT'):
                    if len(words) != 3 or words[2].upper() not in UNITS:
                        fail(f'{path}:{number}: unit line not understood: {line.strip()}')
                    units[words[0][1]] = float(words[1]) * UNITS[words[2].upper()]
                elif words[0] == '*NAME_MAP':
                    section = 'map'
                elif words[0] == '*PORTS':
                    section = 'ports'
                elif section == 'map' and words[0].startswith('*') and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                continue
            if line.startswith('*D_NET'):
                if current is not None:
                    fail(f'{path}:{number}: a net starts before the last one ended')
                if len(words) != 3:
                    fail(f'{path}:{number}: net line not understood: {line.strip()}')
                current = {'name': words[1], 'lines': [line], 'conn': set()}
                section = None
                continue
            current['lines'].append(line)
            if not words:
                continue
            if words[0] in ('*CONN', '*CAP', '*RES'):
                section = words[0]
            elif words[0] == '*END':
                name = plain(names.get(current['name'], current['name']))
                if name in nets:
                    fail(f'{path}:{number}: net {name} appears twice')
                nets[name] = current
                current = None
            elif section == '*CONN':
                if words[0] not in ('*I', '*P', '*N') or len(words) < 3:
                    fail(f'{path}:{number}: connection not understood: {line.strip()}')
                if words[0] != '*N':
                    current['conn'].add(resolve(words[1], names))
            elif section in ('*CAP', '*RES'):
                if len(words) not in (3, 4) or not words[0].isdigit():
                    fail(f'{path}:{number}: {section[1:].lower()} line not understood: {line.strip()}')
            else:
                fail(f'{path}:{number}: line outside a known section: {line.strip()}')
    if current is not None:
        fail(f'{path}: the last net has no *END')
    for unit in 'TCR':
        if unit not in units:
            fail(f'{path}: no *{unit}_UNIT line')
    return header, names, units, nets


def resolve(node, names):
    """instance:pin or port, with name-map references resolved and escapes dropped."""
    if ':' in node:
        inst, pin = node.rsplit(':', 1)
        return plain(names.get(inst, inst)) + ':' + pin
    return plain(names.get(node, node))


def converted(net, scale_c, scale_r):
    """A net's section in the other file's units."""
    out, section = [], None
    for line in net['lines']:
        words = line.split()
        if line.startswith('*D_NET'):
            out.append(f'*D_NET {words[1]} {float(words[2]) * scale_c:.6g}\n')
            continue
        if words and words[0] in ('*CONN', '*CAP', '*RES', '*END'):
            section = words[0]
        elif words and section in ('*CAP', '*RES'):
            scale = scale_c if section == '*CAP' else scale_r
            words[-1] = f'{float(words[-1]) * scale:.6g}'
            out.append(' '.join(words) + '\n')
            continue
        out.append(line)
    return out


def main():
    if len(sys.argv) != 4:
        fail('usage: spef_merge.py START ESTIMATE OUT')
    start_path, estimate_path, out_path = sys.argv[1:]
    header, _, start_units, start = read(start_path)
    _, _, estimate_units, estimate = read(estimate_path)
    scale_c = estimate_units['C'] / start_units['C']
    scale_r = estimate_units['R'] / start_units['R']
    kept = changed = new = dropped = 0
    with open(out_path, 'w') as out:
        out.writelines(header)
        for name, net in start.items():
            other = estimate.get(name)
            if other is None:
                dropped += 1
            elif other['conn'] == net['conn']:
                out.writelines(net['lines'])
                kept += 1
        for name, net in estimate.items():
            if name in start and start[name]['conn'] == net['conn']:
                continue
            if name in start:
                changed += 1
            else:
                new += 1
            out.writelines(converted(net, scale_c, scale_r))
    print(f'spef_merge: {out_path}: {kept} nets extracted, {changed} changed and {new} new nets estimated, '
          f'{dropped} removed nets left out')


if __name__ == '__main__':
    main()

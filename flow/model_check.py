#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

# A model error above the 5 ps hold margin that the flow leaves at the registers could hide a hold miss at
# the top, so that margin is the tolerance.
TOLERANCE_PS = 5.0

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


# LIBERTY READER
def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_arguments(stream, position):
    words = []
    while stream[position] != ')':
        if stream[position] != ',':
            words.append(unquote(stream[position]))
        position += 1
    return words, position + 1


def parse_body(stream, position, group):
    while position < len(stream):
        name = stream[position]
        if name == '}':
            return position + 1
        follower = stream[position + 1]
        if follower == ':':
            end = stream.index(';', position + 2)
            group.attributes[name] = ' '.join(unquote(word) for word in stream[position + 2:end])
            position = end + 1
        elif follower == '(':
            args, position = parse_arguments(stream, position + 2)
            if stream[position] == '{':
                child = Group(name, args)
                group.groups.append(child)
                position = parse_body(stream, position + 1, child)
            elif stream[position] == ';':
                group.attributes[name] = args
                position += 1
            else:
                raise CheckError(f'unexpected {stream[position]!r} after {name}(...)')
        else:
            raise CheckError(f'unexpected {follower!r} after {name!r}')
    raise CheckError('the file ends inside a group')


def read_liberty(path):
    stream = tokens(open(path).read())
    if len(stream) < 4 or stream[0] != 'library' or stream[1] != '(':
        raise CheckError(f'{path} does not start with a library group')
    args, position = parse_arguments(stream, 2)
    library = Group('library', args)
    if stream[position] != '{':
        raise CheckError(f'{path}: the library group has no body')
    try:
        parse_body(stream, position + 1, library)
    except (IndexError, ValueError):
        raise CheckError(f'{path} ends inside a group or an attribute')
    return library


# TABLES
def numbers(words):
    return [float(value) for word in words for value in word.split(',') if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, templates, conditions):
    if table.args[0] == 'scalar':
        return numbers(table.attributes['values'])[0]
    template = templates.get(table.args[0])
    if template is None:
        raise CheckError(f'no table template {table.args[0]}')
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f'variable_{number}')
        if variable is None:
            break
        if variable not in conditions:
            raise CheckError(f'no condition for {variable}')
        index = table.attributes.get(f'index_{number}', template.attributes.get(f'index_{number}'))
        if index is None:
            raise CheckError(f'table {table.kind} has no index_{number}')
        axes.append((numbers(index), conditions[variable]))
    rows = [numbers([row]) for row in table.attributes['values']]
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0], axes[0][1])
    (first, first_point), (second, second_point) = axes
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise CheckError(f'table {table.kind} does not match its indices')
    column = [interpolate(second, row, second_point) for row in rows]
    return interpolate(first, column, first_point)


# MODEL ARCS
CHECKS = {
    'setup': ('setup_rising', None, '{}_constraint'),
    'hold': ('hold_rising', None, '{}_constraint'),
    'late': ('rising_edge', False, 'cell_{}'),
    'early': ('rising_edge', True, 'cell_{}'),
}


def pin_capacitance(pin, transition):
    for name in (f'{transition}_capacitance', 'capacitance'):
        if name in pin.attributes:
            return float(pin.attributes[name])
    raise CheckError(f'{pin.args[0]}: no capacitance')


# A timer adds the capacitance that the model gives an output pin to the load on its net, and the
# clock-to-output tables are indexed by that sum, so the check looks them up there as well.
def model_value(pins, templates, port, check, transition, conditions):
    pin = pins.get(port)
    if pin is None:
        raise CheckError(f'the model has no pin {port}')
    timing_type, early, table_name = CHECKS[check]
    capacitance = None
    if timing_type == 'rising_edge':
        capacitance = pin_capacitance(pin, transition)
        conditions = dict(conditions)
        conditions['total_output_net_capacitance'] += capacitance
    arcs = [arc for arc in pin.find('timing')
            if arc.attributes.get('timing_type') == timing_type
            and arc.attributes.get('related_pin') == 'clk'
            and (early is None or ('sdf_cond' in arc.attributes) == early)]
    if len(arcs) != 1:
        raise CheckError(f'{port}: {len(arcs)} {timing_type} arcs for {check}, expected 1')
    tables = arcs[0].find(table_name.format(transition))
    if len(tables) != 1:
        raise CheckError(f'{port}: no {table_name.format(transition)} table for {check}')
    return lookup(tables[0], templates, conditions), capacitance


# FULL TIMING
def read_timing(path):
    header = {}
    rows = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 2:
            header[words[0]] = words[1]
        elif len(words) in (5, 6) and words[2] in CHECKS and words[3] in ('rise', 'fall'):
            wire = float(words[5]) if len(words) == 6 else None
            rows.append((words[0], words[1], words[2], words[3], float(words[4]), wire))
        else:
            raise CheckError(f'{path}:{number}: line not understood: {line.strip()}')
    for key in ('corner', 'load_ff', 'transition_ps'):
        if key not in header:
            raise CheckError(f'{path} has no {key} line')
    return header, rows


# Exit status 1 is a model that differs from full timing, 2 a check that could not be made.
def main():
    parser = argparse.ArgumentParser(description='Compare the Liberty model with full timing at one corner.')
    parser.add_argument('liberty', help='timing model of the block')
    parser.add_argument('timing', help='full timing of the sample ports (model_check.tcl)')
    parser.add_argument('--tolerance', type=float, default=TOLERANCE_PS, help='largest difference, ps')
    options = parser.parse_args()

    try:
        library = read_liberty(options.liberty)
        header, rows = read_timing(options.timing)
        time_unit = library.attributes.get('time_unit')
        load_unit = ''.join(library.attributes.get('capacitive_load_unit', []))
        if (time_unit, load_unit) != ('1ps', '1fF'):
            raise CheckError(f'{options.liberty} counts time in {time_unit} and load in {load_unit}, '
                             'not in 1ps and 1fF')
        cells = [cell for cell in library.find('cell') if cell.args == ['sdp_top']]
        if len(cells) != 1:
            raise CheckError(f'{options.liberty} has no cell sdp_top')
        pins = {pin.args[0]: pin for pin in cells[0].walk('pin')}
        templates = {template.args[0]: template for template in library.find('lu_table_template')}
        transition = float(header['transition_ps'])
        conditions = {
            'related_pin_transition': transition,
            'constrained_pin_transition': transition,
            'input_net_transition': transition,
            'total_output_net_capacitance': float(header['load_ff']),
        }
        edges = {row[0] for row in rows}
        if not {'west', 'east', 'south'} <= edges:
            raise CheckError(f'{options.timing} does not cover the west, east and south edges')
        results = []
        for edge, port, check, direction, full, wire in rows:
            model, capacitance = model_value(pins, templates, port, check, direction, conditions)
            results.append((edge, port, check, direction, model, full, model - full, capacitance, wire))
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f'model check: cannot check: {error}')
        return 2

    print(f'Model {options.liberty}')
    print(f'against full timing {options.timing}, corner {header["corner"]}, '
          f'{header["load_ff"]} fF, {header["transition_ps"]} ps transitions')
    print('Outputs are looked up at the load plus the capacitance of their model pin (pin_ff), and show the '
          'delay of the wire from their driver to the pin in full timing (wire_ps).')
    print(f'{"side":6} {"port":20} {"arc":6} {"edge":5} {"model":>9} {"full":>9} {"diff":>7} {"pin_ff":>7} '
          f'{"wire_ps":>7}')
    failures = 0
    for edge, port, check, direction, model, full, difference, capacitance, wire in results:
        flag = ''
        if abs(difference) > options.tolerance:
            flag = '  beyond tolerance'
            failures += 1
        capacitance = '' if capacitance is None else f'{capacitance:.2f}'
        wire = '' if wire is None else f'{wire:.2f}'
        print(f'{edge:6} {port:20} {check:6} {direction:5} {model:9.2f} {full:9.2f} {difference:7.2f} '
              f'{capacitance:>7} {wire:>7}{flag}')
    worst = max(results, key=lambda result: abs(result[6]))
    verdict = 'FAIL' if failures else 'PASS'
    print(f'model check {header["corner"]}: {len(results)} arcs, worst {worst[6]:+.2f} ps '
          f'({worst[1]} {worst[2]} {worst[3]}), tolerance {options.tolerance:.1f} ps, '
          f'{failures} beyond: {verdict}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

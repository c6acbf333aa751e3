#!/usr/bin/env python3
"""Route a metal-only ECO's nets while every other wire is held, by way of DEF files."""

import argparse
import difflib
import os
import re
import sys
import time
from collections import Counter

WIRING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
END_TOKEN = re.compile(r'(?<!\S);(?=\s|$)')
TOKEN = re.compile(r'\S+')


class DefError(Exception):
    pass


def platform_tech_lef():
    platform = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'ihp-sg13g2')
    return os.path.join(platform, 'lef', 'sg13g2_tech.lef')


def fail(message):
    print(f'hold_route: {message}', file=sys.stderr)
    sys.exit(1)


def unescaped(name):
    return name.replace('\\', '')


# technology

class Technology:
    def __init__(self, lef_path):
        self.layer_order = []
        self.routing = set()
        self.widths = {}
        self.extensions = {}
        self.via_layers = {}
        self.rules = {}
        self.read_lef(lef_path)

    def read_lef(self, path):
        with open(path) as handle:
            lines = [line.split('#', 1)[0].split() for line in handle]
        block = end = name = None
        inner = inner_end = None
        for words in lines:
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if key in ('LAYER', 'VIA', 'VIARULE', 'SITE', 'MACRO', 'NONDEFAULTRULE') and len(words) > 1:
                    block, name, end = key, words[1], ['END', words[1]]
                    if key == 'LAYER':
                        self.layer_order.append(name)
                    elif key == 'VIA':
                        self.via_layers[name] = []
                    elif key == 'NONDEFAULTRULE':
                        self.rules[name] = {}
                elif key in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING', 'BEGINEXT', 'ARRAY'):
                    block, end = key, ['END', key]
                continue
            if block == 'NONDEFAULTRULE' and inner is not None:
                if words[:2] == inner_end:
                    inner = None
                elif inner[0] == 'LAYER' and key == 'WIDTH':
                    self.rules[name][inner[1]] = float(words[1])
                elif inner[0] == 'LAYER' and key == 'WIREEXTENSION':
                    raise DefError(f'rule {name} gives a wire extension, which is not handled')
                elif inner[0] == 'VIA' and key == 'LAYER':
                    self.via_layers[inner[1]].append(words[1])
                continue
            if words[:2] == end:
                block = None
            elif block == 'LAYER':
                if key == 'TYPE' and words[1].upper() == 'ROUTING':
                    self.routing.add(name)
                elif key == 'WIDTH' and len(words) == 3 and words[2] == ';':
                    self.widths[name] = float(words[1])
                elif key == 'WIREEXTENSION':
                    self.extensions[name] = float(words[1])
            elif block == 'VIA' and key == 'LAYER':
                self.via_layers[name].append(words[1])
            elif block == 'NONDEFAULTRULE' and key in ('LAYER', 'VIA') and len(words) > 1:
                inner, inner_end = (key, words[1]), ['END', words[1]]
                if key == 'VIA':
                    self.via_layers[words[1]] = []


# DEF sections and statements

class DefFile:
    SECTIONS = ('VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'SPECIALNETS', 'NETS')

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', self.text, re.M)
        if not units:
            raise DefError(f'{path}: no UNITS DISTANCE')
        self.dbu = int(units.group(1))
        self.spans = {}
        for name in self.SECTIONS:
            start = re.search(rf'^{name} (\d+) ;[ \t]*\n', self.text, re.M)
            if not start:
                if name in ('SPECIALNETS', 'NETS', 'COMPONENTS'):
                    raise DefError(f'{path}: no {name} section')
                continue
            stop = re.compile(rf'^END {name}[ \t]*$', re.M).search(self.text, start.end())
            if not stop:
                raise DefError(f'{path}: {name} has no end')
            self.spans[name] = (start.start(), start.end(), stop.start(), int(start.group(1)))
        self.statements = {}
        for name in ('VIAS', 'NONDEFAULTRULES', 'SPECIALNETS', 'NETS'):
            if name in self.spans:
                self.statements[name] = self.split(name)
                count = self.spans[name][3]
                if count != len(self.statements[name]):
                    raise DefError(f'{path}: {name} counts {count} but holds {len(self.statements[name])}')

    def body(self, section):
        _, start, stop, _ = self.spans[section]
        return self.text[start:stop]

    def split(self, section):
        body = self.body(section)
        result = []
        position = 0
        for match in END_TOKEN.finditer(body):
            stop = match.end()
            newline = body.find('\n', stop)
            if newline >= 0 and not body[stop:newline].strip():
                stop = newline + 1
            chunk = body[position:stop]
            words = chunk.split(None, 2)
            if len(words) < 2 or words[0] != '-':
                raise DefError(f'{self.path}: {section} statement not understood: {chunk[:80]!r}')
            result.append((words[1], chunk))
            position = stop
        if body[position:].strip():
            raise DefError(f'{self.path}: text after the last {section} statement')
        return result

    def outside(self, section):
        """The whole file but the body of one section."""
        _, start, stop, _ = self.spans[section]
        return self.text[:start], self.text[stop:]

    def via_layers(self):
        layers = {}
        for name, chunk in self.statements.get('VIAS', []):
            words = chunk.split()
            if 'LAYERS' in words:
                index = words.index('LAYERS')
                layers[name] = words[index + 1:index + 4]
            else:
                found = []
                for index, word in enumerate(words[:-1]):
                    if word in ('RECT', 'POLYGON') and words[index + 1] not in found:
                        found.append(words[index + 1])
                layers[name] = found
        return layers

    def rule_widths(self):
        rules = {}
        for name, chunk in self.statements.get('NONDEFAULTRULES', []):
            widths = {}
            for group in ' '.join(chunk.split()[2:-1]).split('+'):
                words = group.split()
                if words[:1] == ['LAYER'] and 'WIDTH' in words:
                    width = int(words[words.index('WIDTH') + 1])
                    if 'WIREEXT' in words and 2 * int(words[words.index('WIREEXT') + 1]) != width:
                        raise DefError(f'{self.path}: rule {name} extends wires by other than half their width')
                    widths[words[1]] = width
            rules[name] = widths
        return rules


# nets

class Net:
    """A net statement as token groups: its connections, its other properties and its wiring."""

    def __init__(self, chunk, special=False):
        tokens = chunk.split()
        if tokens[-1] != ';':
            raise DefError(f'net statement without end: {chunk[:80]!r}')
        tokens = tokens[:-1]
        self.name = tokens[1]
        self.special = special
        self.connections = []
        index = 2
        while index < len(tokens) and tokens[index] == '(':
            stop = tokens.index(')', index)
            self.connections.append(tuple(tokens[index + 1:stop]))
            index = stop + 1
        groups = []
        for token in tokens[index:]:
            if token == '+':
                groups.append([])
            elif not groups:
                raise DefError(f'net {self.name}: {token} out of place')
            else:
                groups[-1].append(token)
        self.properties = []
        self.wiring = []
        for group in groups:
            if not group:
                raise DefError(f'net {self.name}: an empty plus')
            key = group[0]
            # special wiring carries '+ SHAPE', '+ MASK' and a first '+ RECT' or the like inside its statements
            if special and self.wiring and (key in ('SHAPE', 'STYLE', 'MASK') or
                                            key in ('RECT', 'POLYGON', 'VIA') and opens(self.wiring[-1])):
                self.wiring[-1].extend(['+'] + group)
            elif key in WIRING or key in ('SHIELD', 'RECT', 'POLYGON', 'VIA'):
                self.wiring.append(group)
            else:
                self.properties.append(group)

    def pins(self):
        return Counter(connection[:2] for connection in self.connections)


def opens(group):
    """Whether a special wiring statement has only its options so far, and no shape yet."""
    rest = group[2:] if group[0] == 'SHIELD' else group[1:]
    return all(token == '+' for token in rest[0::3])


def point(tokens, index, previous):
    """A point ( x y [ext] ) with stars resolved, and the index after it."""
    if tokens[index] != '(':
        raise DefError(f'point expected at {tokens[index]}')
    stop = tokens.index(')', index)
    values = tokens[index + 1:stop]
    if len(values) not in (2, 3):
        raise DefError(f'point not understood: {" ".join(tokens[index:stop + 1])}')
    x = previous[0] if values[0] == '*' else int(values[0])
    y = previous[1] if values[1] == '*' else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), stop + 1


def regular_items(group):
    """Items of one regular wiring statement (the group after its plus), in order."""
    tokens = group[1:]
    items = []
    index = 0
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == 'NEW' or index == 0:
            if token == 'NEW':
                index += 1
            layer = tokens[index]
            index += 1
            taper = None
            while index < len(tokens) and tokens[index] in ('TAPER', 'TAPERRULE', 'STYLE', 'MASK'):
                if tokens[index] == 'TAPER':
                    taper = ''
                    index += 1
                elif tokens[index] == 'TAPERRULE':
                    taper = tokens[index + 1]
                    index += 2
                else:
                    raise DefError(f'{tokens[index]} in regular wiring is not handled')
            items.append(('layer', layer, taper))
            previous = None
        elif token == '(':
            previous, index = point(tokens, index, previous or (None, None))
            if None in previous[:2]:
                raise DefError('a star with no point before it')
            items.append(('point',) + previous)
        elif token == 'VIRTUAL':
            previous, index = point(tokens, index + 1, previous or (None, None))
            items.append(('virtual',) + previous[:2])
        elif token == 'RECT':
            if tokens[index + 1] != '(' or tokens[index + 6] != ')':
                raise DefError('RECT not understood')
            items.append(('rect',) + tuple(int(value) for value in tokens[index + 2:index + 6]))
            index += 7
        elif token == 'MASK':
            raise DefError('MASK in regular wiring is not handled')
        else:
            orient = 'N'
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            items.append(('via', token, orient))
    return items


class Converter:
    """Regular wiring as special wiring of exactly the same shapes."""

    def __init__(self, technology, definition):
        self.technology = technology
        self.dbu = definition.dbu
        self.via_layers = dict(technology.via_layers)
        self.via_layers.update(definition.via_layers())
        self.rules = {name: {layer: round(width * self.dbu) for layer, width in widths.items()}
                      for name, widths in technology.rules.items()}
        self.rules.update(definition.rule_widths())
        for layer, extension in technology.extensions.items():
            if abs(extension - technology.widths[layer] / 2) > 1e-9:
                raise DefError(f'{layer} has a wire extension other than half its width, which is not handled')

    def width(self, layer, rule, taper):
        if taper is not None:
            rule = taper or None
        if rule is not None:
            if rule not in self.rules:
                raise DefError(f'no rule {rule}')
            if layer in self.rules[rule]:
                return self.rules[rule][layer]
        if layer not in self.technology.widths:
            raise DefError(f'no width for layer {layer}')
        return round(self.technology.widths[layer] * self.dbu)

    def other_layer(self, via, layer):
        routing = [name for name in self.via_layers.get(via, []) if name in self.technology.routing]
        if len(routing) != 2:
            raise DefError(f'via {via} has no two routing layers')
        if layer == routing[0]:
            return routing[1]
        if layer == routing[1]:
            return routing[0]
        raise DefError(f'via {via} does not reach {layer}')

    def convert(self, group, rule):
        """Special paths and rectangles with the shapes of one regular wiring statement."""
        paths = []
        rects = []
        layer = width = here = None
        for item in regular_items(group):
            kind = item[0]
            if kind == 'layer':
                layer, taper = item[1], item[2]
                width = self.width(layer, rule, taper)
                here = None
            elif kind == 'point':
                x, y, extension = item[1:]
                if here is not None:
                    self.segment(layer, width, here, (x, y, extension), paths, rects)
                here = (x, y, extension)
            elif kind == 'virtual':
                here = (item[1], item[2], None)
            elif kind == 'rect':
                if here is None:
                    raise DefError('RECT without a point')
                dx1, dy1, dx2, dy2 = item[1:]
                rects.append((layer, here[0] + dx1, here[1] + dy1, here[0] + dx2, here[1] + dy2))
            elif kind == 'via':
                if here is None:
                    raise DefError(f'via {item[1]} without a point')
                if item[2] != 'N':
                    raise DefError(f'via {item[1]} turned {item[2]}, which special wiring cannot hold')
                paths.append(f'{layer} 0 ( {here[0]} {here[1]} ) {item[1]}')
                layer = self.other_layer(item[1], layer)
                width = self.width(layer, rule, None)
                here = (here[0], here[1], None)
        return paths, rects

    def segment(self, layer, width, start, stop, paths, rects):
        if width % 2:
            raise DefError(f'odd width {width} on {layer}')
        begin = width // 2 if start[2] is None else start[2]
        end = width // 2 if stop[2] is None else stop[2]
        if start[:2] == stop[:2]:
            if begin != width // 2 or end != width // 2:
                raise DefError(f'a wire of no length on {layer} with an extension of its own')
            half = width // 2
            rects.append((layer, start[0] - half, start[1] - half, start[0] + half, start[1] + half))
        elif start[0] != stop[0] and start[1] != stop[1]:
            raise DefError(f'diagonal wire on {layer}')
        else:
            paths.append(f'{layer} {width} ( {start[0]} {start[1]} {begin} ) ( {stop[0]} {stop[1]} {end} )')


# The router's reader keeps a special rectangle as a centre line and a width, and refuses one whose
# sides are both odd. Such a patch is written as two that overlap by all but one unit.
def even_boxes(x1, y1, x2, y2):
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [(x1, y1, x2, y2)]
    if x2 - x1 > 1:
        return [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
    if y2 - y1 > 1:
        return [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
    raise DefError(f'a patch of one unit square at ( {x1} {y1} )')


def special_statement(net, converter):
    """The net as a special net whose wiring has the shapes of its regular wiring."""
    rule = None
    kept = []
    for group in net.properties:
        if group[0] == 'NONDEFAULTRULE':
            rule = group[1]
        elif group[0] in ('SUBNET', 'VPIN', 'SHIELDNET', 'XTALK', 'FREQUENCY'):
            raise DefError(f'net {net.name}: {group[0]} is not handled')
        else:
            kept.append(group)
    lines = []
    rects = []
    for group in net.wiring:
        if group[0] == 'NOSHIELD':
            raise DefError(f'net {net.name}: NOSHIELD wiring is not handled')
        wires, group_rects = converter.convert(group, rule)
        if wires:
            lines.append(f'      + {group[0]} {wires[0]}')
            lines.extend(f'      NEW {wire}' for wire in wires[1:])
        rects.extend((group[0],) + rect for rect in group_rects)
    for kind, layer, x1, y1, x2, y2 in rects:
        for box in even_boxes(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)):
            lines.append(f'      + {kind} + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )')
    connections = ' '.join(f'( {" ".join(connection)} )' for connection in net.connections)
    properties = ' '.join('+ ' + ' '.join(group) for group in kept)
    head = f'    - {net.name} {connections}' + (f' {properties}' if properties else '')
    return '\n'.join([head] + lines) + ' ;\n'


def read_nets(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split('#', 1)[0].strip()
            if line:
                names.append(line)
    if not names:
        raise DefError(f'{path} lists no net')
    return names


def resolve(names, *definitions):
    """The listed names as they stand in the DEF files, escaped or not."""
    known = {}
    for definition in definitions:
        for section in ('NETS', 'SPECIALNETS'):
            for name, _ in definition.statements[section]:
                known.setdefault(name, name)
                known.setdefault(unescaped(name), name)
    missing = [name for name in names if name not in known]
    if missing:
        files = ' or '.join(definition.path for definition in definitions)
        raise DefError(f'{files} has no net {", ".join(missing[:10])}')
    return {known[name] for name in names}


def wiring_spans(chunk):
    """Text spans of the regular wiring statements in a net statement, and the offset of its end."""
    tokens = [(match.start(), match.group()) for match in TOKEN.finditer(chunk)]
    spans = []
    start = None
    for index, (offset, token) in enumerate(tokens):
        if token == '+' or token == ';':
            if start is not None:
                spans.append((start, offset))
                start = None
            if token == '+' and tokens[index + 1][1] in WIRING:
                start = offset
    return spans, tokens[-1][0]


def without_wiring(chunk):
    spans, end = wiring_spans(chunk)
    kept = []
    position = 0
    for start, stop in spans:
        kept.append(chunk[position:start])
        position = stop
    kept.append(chunk[position:end])
    return ''.join(kept).rstrip(), [chunk[start:stop].rstrip() for start, stop in spans]


def replace_sections(definition, replacements):
    """The DEF text with the statements of some sections replaced, and their counts with them."""
    pieces = []
    position = 0
    for section in sorted(replacements, key=lambda name: definition.spans[name][0]):
        header_start, _, stop, _ = definition.spans[section]
        statements = replacements[section]
        pieces += [definition.text[position:header_start], f'{section} {len(statements)} ;\n'] + statements
        position = stop
    pieces.append(definition.text[position:])
    return ''.join(pieces)


# scratch

def scratch(args):
    started = time.time()
    technology = Technology(args.tech_lef)
    definition = DefFile(args.def_file)
    listed = resolve(read_nets(args.nets), definition)
    special_names = {name for name, _ in definition.statements['SPECIALNETS']}
    powered = listed & special_names
    if powered:
        raise DefError(f'listed nets are special nets: {", ".join(sorted(powered))}')
    converter = Converter(technology, definition)
    nets = []
    held = []
    open_nets = []
    for name, chunk in definition.statements['NETS']:
        if name in listed:
            bare, _ = without_wiring(chunk)
            nets.append(bare + ' ;\n')
            continue
        net = Net(chunk)
        if not net.wiring:
            if len(net.connections) > 1:
                open_nets.append(name)
            nets.append(chunk)
            continue
        held.append((name, special_statement(net, converter)))
    if open_nets:
        raise DefError(f'{len(open_nets)} unlisted nets have pins but no wiring, so the router would '
                       f'route them and the splice would drop their wires: {", ".join(open_nets[:10])}')
    # A net that is special and has regular wires as well keeps one statement, with both wirings.
    specials = [chunk for _, chunk in definition.statements['SPECIALNETS']]
    index_of = {name: index for index, (name, _) in enumerate(definition.statements['SPECIALNETS'])}
    for name, statement in held:
        if name in index_of:
            wiring = statement.split('\n', 1)[1] if '\n' in statement else ' ;\n'
            existing = specials[index_of[name]].rstrip()
            specials[index_of[name]] = existing[:-1].rstrip() + '\n' + wiring
        else:
            specials.append(statement)
    with open(args.output, 'w') as handle:
        handle.write(replace_sections(definition, {'SPECIALNETS': specials, 'NETS': nets}))
    print(f'scratch: {len(held)} nets held as special nets, {len(listed)} left to route, '
          f'{len(nets) - len(listed)} unrouted nets with one pin or none kept, {time.time() - started:.1f} s')


# splice

def splice(args):
    started = time.time()
    patched = DefFile(args.def_file)
    routed = DefFile(args.routed)
    listed = resolve(read_nets(args.nets), patched)
    routed_nets = dict(routed.statements['NETS'])
    known_vias = set(Technology(args.tech_lef).via_layers) | {name for name, _ in patched.statements.get('VIAS', [])}
    if patched.spans['COMPONENTS'][3] != routed.spans['COMPONENTS'][3]:
        raise DefError('the routed scratch has another count of components')
    statements = []
    replaced = {}
    for name, chunk in patched.statements['NETS']:
        if name not in listed:
            statements.append(chunk)
            continue
        if name not in routed_nets:
            raise DefError(f'the routed scratch has no regular net {name}')
        source = Net(routed_nets[name])
        target = Net(chunk)
        if source.pins() != target.pins():
            raise DefError(f'net {name} joins other pins in the routed scratch')
        _, spans = without_wiring(routed_nets[name])
        if not spans and len(target.connections) > 1:
            raise DefError(f'net {name} has no wiring in the routed scratch')
        for group in source.wiring:
            for item in regular_items(group):
                if item[0] == 'via' and item[1] not in known_vias:
                    raise DefError(f'net {name} uses via {item[1]}, which the patched DEF does not define')
        bare, _ = without_wiring(chunk)
        statement = '\n'.join([bare] + ['      ' + span for span in spans]) + ' ;\n'
        statements.append(statement)
        replaced[name] = source.wiring
    missing = listed - set(replaced)
    if missing:
        raise DefError(f'listed nets not in NETS of the patched DEF: {", ".join(sorted(missing)[:10])}')
    text = replace_sections(patched, {'NETS': statements})
    with open(args.output, 'w') as handle:
        handle.write(text)

    # the written file against the patched one: only the listed nets' wiring may differ
    result = DefFile(args.output)
    for section in ('NETS',):
        before, after = patched.outside(section)
        result_before, result_after = result.outside(section)
        if before != result_before or after != result_after:
            raise DefError('the spliced DEF differs outside its NETS section')
    if [name for name, _ in result.statements['NETS']] != [name for name, _ in patched.statements['NETS']]:
        raise DefError('the spliced DEF has other nets or another order')
    for (name, chunk), (_, original) in zip(result.statements['NETS'], patched.statements['NETS']):
        if name not in listed:
            if chunk != original:
                raise DefError(f'net {name} changed in the splice')
            continue
        net = Net(chunk)
        old = Net(original)
        if net.connections != old.connections or net.properties != old.properties:
            raise DefError(f'net {name} has other pins or properties after the splice')
        if net.wiring != replaced[name]:
            raise DefError(f'net {name} did not take the routed wiring')
    print(f'splice: wiring of {len(replaced)} nets taken from {args.routed}, every other net and section '
          f'as in {args.def_file}, {time.time() - started:.1f} s')


# compare

def regular_shapes(group, other_layer):
    shapes = Counter()
    layer = here = None
    for item in regular_items(group):
        kind = item[0]
        if kind == 'layer':
            layer, here = item[1:], None
        elif kind == 'point':
            if here is not None:
                ends = sorted([here, item[1:]], key=lambda end: end[:2])
                shapes[('wire', group[0]) + layer + tuple(ends)] += 1
            here = item[1:]
        elif kind == 'virtual':
            here = item[1:] + (None,)
        elif kind == 'rect':
            dx1, dy1, dx2, dy2 = item[1:]
            shapes[('rect', group[0], layer[0], here[0] + dx1, here[1] + dy1, here[0] + dx2, here[1] + dy2)] += 1
        elif kind == 'via':
            shapes[('via', group[0], item[1], item[2], here[:2])] += 1
            layer = (other_layer(item[1], layer[0]),) + layer[1:]
            here = here[:2] + (None,)
    return shapes


def special_pieces(group):
    """The paths of a special wiring statement with stars resolved, each on its own."""
    pieces = Counter()
    piece = []
    previous = None
    tokens = group[1:]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == 'NEW':
            if piece:
                pieces[(group[0],) + tuple(piece)] += 1
            piece = []
            previous = None
            index += 1
        elif token == '(':
            stop = tokens.index(')', index)
            values = tokens[index + 1:stop]
            if previous is not None and len(values) >= 2:
                values = [previous[number] if value == '*' and number < 2 else value
                          for number, value in enumerate(values)]
            if len(values) >= 2:
                previous = values[:2]
            piece += ['('] + values + [')']
            index = stop + 1
        else:
            piece.append(token)
            index += 1
    if piece:
        pieces[(group[0],) + tuple(piece)] += 1
    return pieces


def canonical(net, other_layer):
    """The wiring of a net as a multiset of shapes and vias, whatever the order it was written in."""
    shapes = Counter()
    for group in net.wiring:
        shapes.update(special_pieces(group) if net.special else regular_shapes(group, other_layer))
    return shapes


def wiring_layers(net, layer_names, via_layers):
    layers = set()
    for group in net.wiring:
        for token in group:
            if token in layer_names:
                layers.add(token)
            elif token in via_layers:
                layers.update(via_layers[token])
    return layers


def compare(args):
    started = time.time()
    technology = Technology(args.tech_lef)
    before = DefFile(args.before)
    after = DefFile(args.after)
    listed = resolve(read_nets(args.nets), before, after)
    via_layers = dict(technology.via_layers)
    via_layers.update(before.via_layers())
    via_layers.update(after.via_layers())
    layer_names = set(technology.layer_order)

    def other_layer(via, layer):
        routing = [name for name in via_layers.get(via, []) if name in technology.routing]
        if layer in routing and len(routing) == 2:
            return routing[1 - routing.index(layer)]
        raise DefError(f'via {via} does not reach {layer}')

    # Cells must stay as they were. The rest of the file is only noted where it differs: the router's
    # writer, for one, marks pins of special nets as special.
    faults = []
    notes = []
    if before.body('COMPONENTS') != after.body('COMPONENTS'):
        faults.append('section COMPONENTS differs')
    for section in ('VIAS', 'NONDEFAULTRULES'):
        first = before.body(section) if section in before.spans else ''
        second = after.body(section) if section in after.spans else ''
        if first != second and not (section == 'VIAS' and set(first.splitlines()) <= set(second.splitlines())):
            notes.append(f'section {section} differs')
    outside = [re.sub(r'^(VIAS|NONDEFAULTRULES|COMPONENTS|SPECIALNETS|NETS) \d+ ;\n.*?^END \1$', r'\1',
                      definition.text, flags=re.M | re.S).splitlines() for definition in (before, after)]
    if outside[0] != outside[1]:
        changed = sum(1 for line in difflib.unified_diff(*outside, n=0, lineterm='') if line[:1] in '+-') - 2
        notes.append(f'the rest of the DEF differs in {changed} lines')

    sides = {}
    for side, definition in enumerate((before, after)):
        for section in ('SPECIALNETS', 'NETS'):
            for name, chunk in definition.statements[section]:
                sides.setdefault((section, name), [None, None])[side] = chunk
    checked = 0
    listed_layers = [set(), set()]
    for (section, name), chunks in sides.items():
        special = section == 'SPECIALNETS'
        if name in listed:
            for side, chunk in enumerate(chunks):
                if chunk:
                    listed_layers[side] |= wiring_layers(Net(chunk, special), layer_names, via_layers)
            continue
        if None in chunks:
            faults.append(f'{section} {name} is only in the {"before" if chunks[1] is None else "after"} DEF')
            continue
        checked += 1
        if chunks[0] == chunks[1]:
            continue
        first, second = Net(chunks[0], special), Net(chunks[1], special)
        if first.pins() != second.pins():
            faults.append(f'{section} {name} joins other pins')
        if sorted(map(tuple, first.properties)) != sorted(map(tuple, second.properties)):
            faults.append(f'{section} {name} has other properties')
        shapes = canonical(first, other_layer), canonical(second, other_layer)
        if shapes[0] != shapes[1]:
            lost = sum((shapes[0] - shapes[1]).values())
            gained = sum((shapes[1] - shapes[0]).values())
            faults.append(f'{section} {name}: wiring differs, {lost} wires or vias gone and {gained} new')

    order = {layer: index for index, layer in enumerate(technology.layer_order)}
    changed = sorted(listed_layers[0] | listed_layers[1], key=order.get)
    print(f'compare: {checked} net statements off the list checked, {len(listed)} nets listed')
    print(f'listed nets before: {" ".join(sorted(listed_layers[0], key=order.get)) or "no wiring"}')
    print(f'listed nets after: {" ".join(sorted(listed_layers[1], key=order.get)) or "no wiring"}')
    print(f'layers changed: {" ".join(changed) or "none"}')
    if args.layers:
        with open(args.layers, 'w') as handle:
            handle.write(f'# generated by scripts/hold_route.py compare from {args.before} and {args.after}\n')
            handle.write(''.join(f'{layer}\n' for layer in changed))
    for note in notes:
        print(f'NOTE: {note}')
    for fault in faults[:50]:
        print(f'DIFFERS: {fault}')
    if len(faults) > 50:
        print(f'DIFFERS: and {len(faults) - 50} more')
    print(f'compare: {len(faults)} differences, {time.time() - started:.1f} s')
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('scratch', help='DEF for the router with every unlisted net held as a special net')
    command.add_argument('--def', dest='def_file', required=True)
    command.add_argument('--nets', required=True)
    command.add_argument('--tech-lef', default=platform_tech_lef())
    command.add_argument('--output', required=True)
    command = commands.add_parser('splice', help='the routed nets of the scratch DEF into the patched DEF')
    command.add_argument('--def', dest='def_file', required=True)
    command.add_argument('--routed', required=True)
    command.add_argument('--nets', required=True)
    command.add_argument('--tech-lef', default=platform_tech_lef())
    command.add_argument('--output', required=True)
    command = commands.add_parser('compare', help='fail where a net off the list has other wiring')
    command.add_argument('--before', required=True)
    command.add_argument('--after', required=True)
    command.add_argument('--nets', required=True)
    command.add_argument('--tech-lef', default=platform_tech_lef())
    command.add_argument('--layers', help='file for the layers that the listed nets use before or after')
    args = parser.parse_args()
    try:
        {'scratch': scratch, 'splice': splice, 'compare': compare}[args.command](args)
    except DefError as error:
        fail(str(error))


if __name__ == '__main__':
    main()

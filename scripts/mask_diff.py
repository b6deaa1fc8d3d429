#!/usr/bin/env python3
"""Masks that a metal change touches: the routing of two DEFs of one design, layer by layer.

For each metal and via layer, the wire segments and vias of the signal nets before and after,
and the nets whose wiring on that layer differs. A net's wiring on a layer is the set of its
segments (and patches) on that layer, or of its vias whose cut is on that layer. Special nets
(the grid) are compared whole. With --held, the run fails if any held layer differs, or if the
DEFs have no routing to compare.

    mask_diff.py BASE.def ECO.def [--tech TECH.lef] [--held M6 V6 ...] [--report FILE]
"""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def via_cuts(def_text, lef_paths):
    """The cut layer of each via that a DEF can name, from the technology LEF and the DEF."""
    cuts = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'VIA':
                name = words[1]
            elif name and len(words) >= 2 and words[0] == 'LAYER' and re.match(r'^V\d+$', words[1].rstrip(';')):
                cuts[name] = words[1].rstrip(';')
            elif name and words[:1] == ['END'] and words[1:2] == [name]:
                name = None
    section = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', def_text, re.S | re.M)
    if section:
        for entry in section.group(1).split(';'):
            words = entry.split()
            if len(words) < 2 or words[0] != '-':
                continue
            layers = [w for w in words if re.match(r'^V\d+$', w)]
            if layers:
                cuts[words[1]] = layers[0]
    return cuts


def routing(def_text, cuts, section_name):
    """Per net and layer: the sorted statements of that layer."""
    section = re.search(r'^%s \d+ ;(.*?)^END %s' % (section_name, section_name), def_text, re.S | re.M)
    if not section:
        raise SystemExit('MASKS FAIL: no %s section' % section_name)
    nets = defaultdict(lambda: defaultdict(list))
    for entry in section.group(1).split(';'):
        words = entry.split()
        if len(words) < 2 or words[0] != '-':
            continue
        net = words[1]
        text = entry
        for part in re.split(r'\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b', text)[1:]:
            part = part.split('+')[0] if '+ USE' in part else part
            tokens = TOKEN.findall(part)
            if not tokens:
                continue
            layer = tokens[0]
            statement = ' '.join(tokens)
            points = sum(1 for t in tokens if t == '(')
            vias = [t for t in tokens[1:] if t in cuts]
            if vias:
                for via in vias:
                    nets[net][cuts[via]].append(statement)
                if points > len(vias) + (1 if 'RECT' in tokens else 0):
                    nets[net][layer].append(statement)
            else:
                nets[net][layer].append(statement)
    return nets


def layer_counts(nets):
    counts = defaultdict(int)
    for layers in nets.values():
        for layer, statements in layers.items():
            counts[layer] += len(statements)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('eco')
    parser.add_argument('--tech', action='append', default=[])
    parser.add_argument('--held', nargs='*', default=[])
    parser.add_argument('--report')
    args = parser.parse_args()

    texts = [open(path).read() for path in (args.base, args.eco)]
    cuts = {}
    for text in texts:
        cuts.update(via_cuts(text, args.tech))
    lines = []
    failed = False
    for section in ('NETS', 'SPECIALNETS'):
        before, after = (routing(text, cuts, section) for text in texts)
        if not any(before.values()) or not any(after.values()):
            raise SystemExit('MASKS FAIL: %s has no routing to compare' % section)
        counts_before, counts_after = layer_counts(before), layer_counts(after)
        layers = sorted(set(counts_before) | set(counts_after), key=lambda l: (l[0], int(re.sub(r'\D', '', l) or 0)))
        changed_nets = set()
        lines.append('%s: layer, statements before, after, nets changed on the layer' % section)
        for layer in layers:
            changed = sorted(net for net in set(before) | set(after)
                             if sorted(before.get(net, {}).get(layer, [])) != sorted(after.get(net, {}).get(layer, [])))
            changed_nets.update(changed)
            held = layer in args.held
            mark = ''
            if changed and held:
                mark = '  HELD LAYER CHANGED'
                failed = True
            lines.append('  %-4s %8d %8d %5d%s' % (layer, counts_before[layer], counts_after[layer], len(changed), mark))
            if changed and (held or len(changed) <= 40):
                lines.append('       ' + ' '.join(changed[:40]))
        lines.append('  nets whose wiring changed: %d' % len(changed_nets))
    verdict = 'MASKS FAIL: a held layer changed' if failed else 'MASKS PASS: no held layer changed'
    lines.append(verdict)
    text = '\n'.join(lines) + '\n'
    if args.report:
        open(args.report, 'w').write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

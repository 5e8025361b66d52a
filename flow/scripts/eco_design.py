#!/usr/bin/env python3
"""Writes the design file of the ECO's patched sources: every source, bench file, data folder and the model are
taken from the patched copy, and each bench run reads that copy's case files."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design')
    parser.add_argument('source', help='folder of the patched copy, from the project root')
    parser.add_argument('output')
    args = parser.parse_args()
    source = args.source.rstrip('/')
    design = json.load(open(args.design))

    def moved(path):
        return f'{source}/{path}'

    design['files'] = [moved(p) for p in design['files']]
    design['inc'] = [moved(p) for p in design['inc']]
    bench = design['bench']
    bench['files'] = [moved(p) for p in bench['files']]
    bench['inc'] = [moved(p) for p in bench['inc']]
    bench['data'] = [moved(p) for p in bench['data']]
    if len(bench['data']) != 1:
        raise SystemExit('eco design: the bench must read one data folder')
    bench['plusargs'] = [f'{runs} +cases={bench["data"][0]}/' for runs in bench['plusargs']]
    design['model'] = moved(design['model'])
    with open(args.output, 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')


if __name__ == '__main__':
    main()

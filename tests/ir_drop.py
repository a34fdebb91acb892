# Static IR drop of the lane and the top added
import argparse
import json
import os
import sys

LIMIT = 3.0


# Read a level's worst drop from its sign-off report
def level_drop(path):
    if not os.path.exists(path):
        return None, f'no sign-off report {path}'
    try:
        report = json.load(open(path))
    except ValueError as error:
        return None, f'cannot read {path}: {error}'
    check = report.get('checks', {}).get('ir')
    if 'ir' in report.get('not_run', []) or not check:
        return None, f'the ir check did not run in {path}'
    figure = check.get('figures', {}).get('ir_drop_pct', report.get('figures', {}).get('ir_drop_pct'))
    if isinstance(figure, dict):
        figure = figure.get('value')
    if not isinstance(figure, (int, float)):
        return None, f'no ir_drop_pct figure in {path}'
    return float(figure), f'{figure:.2f}% ({check.get("status", "no status")} at sign-off)'


parser = argparse.ArgumentParser()
parser.add_argument('--grade', nargs=3, action='append', required=True, metavar=('MHZ', 'LANE_REPORT', 'TOP_REPORT'),
                    help='a grade and the sign-off reports of its lane and top')
args = parser.parse_args()

# Judge each grade on its own reports
failed = []
for grade, lane_report, top_report in args.grade:
    drops = []
    for level, path in (('zone_lane', lane_report), ('zone_trigger', top_report)):
        drop, text = level_drop(path)
        print(f'ir_drop: {grade} MHz {level}: {text}')
        drops.append(drop)
    if None in drops:
        print(f'ir_drop: FAIL {grade} MHz: no sign-off report with an ir figure for each level')
        failed.append(grade)
        continue
    total = sum(drops)
    print(f'ir_drop: {grade} MHz: lane {drops[0]:.2f}% + top {drops[1]:.2f}% = {total:.2f}%, limit {LIMIT:.1f}%')
    if total > LIMIT:
        print(f'ir_drop: FAIL {grade} MHz: {total:.2f}% over the limit of {LIMIT:.1f}%')
        failed.append(grade)

if failed:
    sys.exit(1)
print(f'ir_drop: PASS at {" and ".join(grade for grade, _, _ in args.grade)} MHz')

# Static IR drop of the lane and the top added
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


drops = []
for level, path in (('zone_lane', sys.argv[1]), ('zone_trigger', sys.argv[2])):
    drop, text = level_drop(path)
    print(f'ir_drop: {level}: {text}')
    drops.append(drop)
if None in drops:
    print('ir_drop: FAIL no sign-off report with an ir figure for each level')
    sys.exit(1)
total = sum(drops)
print(f'ir_drop: lane {drops[0]:.2f}% + top {drops[1]:.2f}% = {total:.2f}%, limit {LIMIT:.1f}%')
print(f'ir_drop: {"PASS" if total <= LIMIT else "FAIL"}')
sys.exit(0 if total <= LIMIT else 1)

"""Spare cell group places: the fewest groups, chosen greedily, that put
every row site within the reach of a group's centre.

Reads the floorplan's rows and obstacles as JSON on stdin and writes one
group per line: the bottom row's index and the footprint's left edge in
database units.
"""

import bisect
import json
import sys


def main():
    plan = json.load(sys.stdin)
    site = plan["site_width"]
    reach = plan["reach"]
    width = plan["width"]
    height = plan["rows_per_group"]
    step_x = plan["step_x"]
    candidate_step = plan["candidate_step_x"]
    row_height = plan["row_height"]
    rows = plan["rows"]
    obstacles = plan["obstacles"]

    # samples: the centre line of every other row, every step_x
    rows_by_y = {}
    for index, (x_min, y_min, x_max, y_max) in enumerate(rows):
        rows_by_y.setdefault(y_min, []).append(index)
    heights = sorted(rows_by_y)
    sample_rows = []
    sample_count = 0
    for position, y in enumerate(heights):
        if position % 2:
            continue
        xs = []
        for index in rows_by_y[y]:
            x_min, y_min, x_max, y_max = rows[index]
            x = x_min + step_x // 2
            while x < x_max:
                xs.append(x)
                x += step_x
        xs.sort()
        centre_y = (rows[rows_by_y[y][0]][1] + rows[rows_by_y[y][0]][3]) // 2
        sample_rows.append((centre_y, xs, sample_count))
        sample_count += len(xs)
    sample_ys = [entry[0] for entry in sample_rows]

    def clear(x_min, y_min, x_max, y_max):
        for o_x_min, o_y_min, o_x_max, o_y_max in obstacles:
            if o_x_min < x_max and x_min < o_x_max and o_y_min < y_max and y_min < o_y_max:
                return False
        return True

    def row_holds(y, x_min, x_max):
        for index in rows_by_y.get(y, []):
            r_x_min, r_y_min, r_x_max, r_y_max = rows[index]
            if r_x_min <= x_min and x_max <= r_x_max:
                return True
        return False

    # candidates: every footprint of whole rows that lies in rows and clear
    # of obstacles, on every other row and its left edge on the candidate grid
    candidates = []
    for position in range(0, len(heights) - height + 1, 2):
        stack = heights[position:position + height]
        if stack[-1] - stack[0] != (height - 1) * row_height:
            continue
        y_min = stack[0]
        y_max = rows[rows_by_y[stack[-1]][0]][3]
        spans = []
        for index in rows_by_y[y_min]:
            spans.append((rows[index][0], rows[index][2]))
        for span_min, span_max in spans:
            x = span_min + (-(span_min % candidate_step)) % candidate_step
            while x + width <= span_max:
                if all(row_holds(y, x, x + width) for y in stack) and clear(x, y_min, x + width, y_max):
                    candidates.append((position, x, (2 * x + width) // 2, (y_min + y_max) // 2))
                x += candidate_step

    # the samples that each candidate reaches, as one bit mask
    masks = []
    for position, x, centre_x, centre_y in candidates:
        mask = 0
        low = bisect.bisect_left(sample_ys, centre_y - reach)
        high = bisect.bisect_right(sample_ys, centre_y + reach)
        for y, xs, first in sample_rows[low:high]:
            spare = reach - abs(y - centre_y)
            left = bisect.bisect_left(xs, centre_x - spare)
            right = bisect.bisect_right(xs, centre_x + spare)
            if right > left:
                mask |= ((1 << (right - left)) - 1) << (first + left)
        masks.append(mask)

    # greedy cover, a chosen footprint closing the candidates that overlap it
    full = (1 << sample_count) - 1
    uncovered = full
    chosen = []
    open_candidates = set(range(len(candidates)))
    while uncovered:
        best = -1
        best_gain = 0
        for index in sorted(open_candidates):
            gain = (masks[index] & uncovered).bit_count()
            if gain > best_gain:
                best = index
                best_gain = gain
        if best < 0:
            sys.exit(f"spare_plan: {uncovered.bit_count()} samples lie beyond the reach of any free footprint")
        chosen.append(best)
        uncovered &= ~masks[best]
        position, x = candidates[best][:2]
        for index in list(open_candidates):
            other_position, other_x = candidates[index][:2]
            if abs(other_position - position) < height and abs(other_x - x) < width:
                open_candidates.discard(index)

    # a group that the others already cover is dropped, the latest first
    for index in list(reversed(chosen)):
        others = 0
        for other in chosen:
            if other != index:
                others |= masks[other]
        if others == full:
            chosen.remove(index)
    # Two groups whose own samples one free footprint reaches are replaced
    # by it, nearest pairs first, until no pair merges.
    merged = True
    while merged:
        merged = False
        pairs = []
        for first in range(len(chosen)):
            for second in range(first + 1, len(chosen)):
                a, b = candidates[chosen[first]], candidates[chosen[second]]
                distance = abs(a[2] - b[2]) + abs(a[3] - b[3])
                if distance < 2 * reach:
                    pairs.append((distance, first, second))
        for distance, first, second in sorted(pairs):
            others = 0
            for index, other in enumerate(chosen):
                if index not in (first, second):
                    others |= masks[other]
            needed = full & ~others
            kept = [other for index, other in enumerate(chosen) if index not in (first, second)]
            for index in range(len(candidates)):
                if masks[index] & needed != needed:
                    continue
                position, x = candidates[index][:2]
                if any(abs(candidates[other][0] - position) < height and abs(candidates[other][1] - x) < width for other in kept):
                    continue
                chosen = kept + [index]
                merged = True
                break
            if merged:
                break
    chosen = [candidates[index] for index in chosen]

    print(f"# samples {sample_count} candidates {len(candidates)} groups {len(chosen)}")
    for position, x, centre_x, centre_y in sorted(chosen, key=lambda entry: (-entry[3], entry[2])):
        print(heights[position], x)


if __name__ == "__main__":
    main()

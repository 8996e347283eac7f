# --------------------------------------------------------------------
# gen_code.py
# Generator of the code, decoding order and interleaver
# --------------------------------------------------------------------

import argparse
import json
import math
import pathlib
import random
import sys

import schio_model as model

SEED        = 20250611
REPO_DIR    = model.MODEL_DIR.parent
PACKAGE     = REPO_DIR / "rtl" / "schio_code_pkg.sv"
LAYERS      = model.LAYERS
COLUMNS     = model.COLUMNS
INFO        = model.INFO_COLUMNS
WEIGHT      = model.WEIGHT
CIRCULANT   = model.CIRCULANT
EMPTY       = -1

# 63 columns of weight 4 and 33 of weight 3 give the 351 information entries
HEAVY_COLUMNS = 63
LIGHT_COLUMNS = INFO - HEAVY_COLUMNS
ROW_INFO      = [10 if layer == 16 else 11 for layer in range(LAYERS)]

# --------------------------------------------------------------------
# Parity part
# --------------------------------------------------------------------


def parity_part():
    base = [[EMPTY] * COLUMNS for _ in range(LAYERS)]
    base[0][INFO]  = 1
    base[16][INFO] = 0
    base[31][INFO] = 1
    for t in range(1, LAYERS):
        base[t - 1][INFO + t] = 0
        base[t][INFO + t]     = 0
    return base


# --------------------------------------------------------------------
# Checks on a base matrix
# --------------------------------------------------------------------


def layer_columns_of(base):
    return [[j for j in range(COLUMNS) if base[l][j] != EMPTY] for l in range(LAYERS)]


def four_cycles(base):
    rows = layer_columns_of(base)
    found = []
    for l1 in range(LAYERS):
        for l2 in range(l1 + 1, LAYERS):
            shared = sorted(set(rows[l1]) & set(rows[l2]))
            for a in range(len(shared)):
                for b in range(a + 1, len(shared)):
                    j, k = shared[a], shared[b]
                    total = base[l1][j] - base[l1][k] + base[l2][k] - base[l2][j]
                    if total % CIRCULANT == 0:
                        found.append((l1, l2, j, k))
    return found


def structure_errors(base):
    errors = []
    if len(base) != LAYERS or any(len(row) != COLUMNS for row in base):
        return [f"base matrix is not {LAYERS} x {COLUMNS}"]

    expected = parity_part()
    for l in range(LAYERS):
        for j in range(INFO, COLUMNS):
            if base[l][j] != expected[l][j]:
                errors.append(f"parity entry ({l}, {j}) is {base[l][j]}, expected {expected[l][j]}")

    for l in range(LAYERS):
        weight = sum(1 for j in range(COLUMNS) if base[l][j] != EMPTY)
        info   = sum(1 for j in range(INFO) if base[l][j] != EMPTY)
        if weight != WEIGHT or info != ROW_INFO[l]:
            errors.append(f"layer {l} has weight {weight} and {info} information entries")

    for j in range(INFO):
        weight = sum(1 for l in range(LAYERS) if base[l][j] != EMPTY)
        if weight not in (3, 4):
            errors.append(f"information column {j} has weight {weight}")

    for l in range(LAYERS):
        for j in range(COLUMNS):
            if not (base[l][j] == EMPTY or 0 <= base[l][j] < CIRCULANT):
                errors.append(f"shift ({l}, {j}) = {base[l][j]} is out of range")

    for l1, l2, j, k in four_cycles(base):
        errors.append(f"4-cycle in the lifted graph: layers {l1} and {l2}, columns {j} and {k}")
    return errors


def table_errors(tables):
    base   = tables["base"]
    errors = structure_errors(base)
    order  = tables["layer_order"]
    if sorted(order) != list(range(LAYERS)):
        errors.append("layer order is not a permutation of the 32 layers")
        return errors
    for position, layer in enumerate(order):
        columns = tables["layer_columns"][position]
        shifts  = tables["layer_shifts"][position]
        if sorted(columns) != [j for j in range(COLUMNS) if base[layer][j] != EMPTY]:
            errors.append(f"position {position} does not hold the columns of layer {layer}")
        elif any(base[layer][j] != s for j, s in zip(columns, shifts)):
            errors.append(f"position {position} has shifts that differ from layer {layer}")
    if sorted(tables["group_column"]) != list(range(COLUMNS)):
        errors.append("group_column is not a permutation of the 128 block columns")
    if sorted(tables["bit_element"]) != list(range(CIRCULANT)):
        errors.append("bit_element is not a permutation of the 32 elements")
    return errors


# --------------------------------------------------------------------
# Information part
# --------------------------------------------------------------------


def pair_counts(base):
    count = [[0] * LAYERS for _ in range(LAYERS)]
    for j in range(COLUMNS):
        layers = [l for l in range(LAYERS) if base[l][j] != EMPTY]
        for a in layers:
            for b in layers:
                if a != b:
                    count[a][b] += 1
    return count


def place_information(rng, base):
    weights = [4] * HEAVY_COLUMNS + [3] * LIGHT_COLUMNS
    rng.shuffle(weights)
    order = sorted(range(INFO), key=lambda j: (-weights[j], rng.random()))

    while True:
        capacity = list(ROW_INFO)
        count    = pair_counts(base)
        members  = {}
        for j in order:
            chosen = []
            for _ in range(weights[j]):
                candidates = [l for l in range(LAYERS) if capacity[l] > 0 and l not in chosen]
                if not candidates:
                    break
                score = {l: 4 * capacity[l] - 3 * sum(count[l][c] ** 2 for c in chosen)
                         + rng.random() for l in candidates}
                best = max(candidates, key=score.get)
                chosen.append(best)
                capacity[best] -= 1
            if len(chosen) < weights[j]:
                break
            for a in chosen:
                for b in chosen:
                    if a != b:
                        count[a][b] += 1
            members[j] = chosen
        if len(members) == INFO:
            break

    improve_pairs(rng, members, count)
    return members


def improve_pairs(rng, members, count):
    # Exchange entries between two columns, keeping every layer and column weight, while
    # the sum of squared pair counts falls. Fewer repeated layer pairs leave more shift choices.
    def column_cost(layers):
        return sum(count[a][b] ** 2 for a in layers for b in layers if a < b)

    def apply(layers, sign):
        for a in layers:
            for b in layers:
                if a != b:
                    count[a][b] += sign

    columns = list(members)
    for _ in range(40000):
        j1, j2 = rng.sample(columns, 2)
        l1 = rng.choice(members[j1])
        l2 = rng.choice(members[j2])
        if l1 in members[j2] or l2 in members[j1]:
            continue
        old1, old2 = members[j1], members[j2]
        new1 = [l2 if l == l1 else l for l in old1]
        new2 = [l1 if l == l2 else l for l in old2]
        before = column_cost(old1) + column_cost(old2)
        apply(old1, -1)
        apply(old2, -1)
        apply(new1, +1)
        apply(new2, +1)
        after = column_cost(new1) + column_cost(new2)
        if after <= before:
            members[j1], members[j2] = new1, new2
        else:
            apply(new1, -1)
            apply(new2, -1)
            apply(old1, +1)
            apply(old2, +1)


# --------------------------------------------------------------------
# Shifts
# --------------------------------------------------------------------


def assign_shifts(rng, base, members):
    entries = [(l, j) for j in sorted(members) for l in members[j]]
    rng.shuffle(entries)
    for l, j in entries:
        column_layers = [m for m in range(LAYERS) if base[m][j] != EMPTY]
        row_columns   = [k for k in range(COLUMNS) if base[l][k] != EMPTY]

        forbidden = set()
        six_cycles = [0] * CIRCULANT
        for l2 in column_layers:
            for k in range(COLUMNS):
                if k == j or base[l2][k] == EMPTY:
                    continue
                if base[l][k] != EMPTY:
                    forbidden.add((base[l][k] - base[l2][k] + base[l2][j]) % CIRCULANT)
                for l3 in range(LAYERS):
                    if l3 in (l, l2) or base[l3][k] == EMPTY:
                        continue
                    for m in row_columns:
                        if m in (j, k) or base[l3][m] == EMPTY:
                            continue
                        value = (base[l2][j] - base[l2][k] + base[l3][k]
                                 - base[l3][m] + base[l][m]) % CIRCULANT
                        six_cycles[value] += 1

        allowed = [s for s in range(CIRCULANT) if s not in forbidden]
        if not allowed:
            return False
        fewest = min(six_cycles[s] for s in allowed)
        base[l][j] = rng.choice([s for s in allowed if six_cycles[s] == fewest])
    return True


def generate_base(rng):
    while True:
        base = parity_part()
        members = place_information(rng, base)
        if assign_shifts(rng, base, members):
            return base


def count_six_cycles(base):
    rows = layer_columns_of(base)
    total = 0
    for l1 in range(LAYERS):
        for l2 in range(l1 + 1, LAYERS):
            for l3 in range(l2 + 1, LAYERS):
                for j in set(rows[l1]) & set(rows[l2]):
                    for k in set(rows[l2]) & set(rows[l3]):
                        if k == j:
                            continue
                        for m in set(rows[l3]) & set(rows[l1]):
                            if m in (j, k):
                                continue
                            total += (base[l1][m] - base[l1][j] + base[l2][j] - base[l2][k]
                                      + base[l3][k] - base[l3][m]) % CIRCULANT == 0
    return total


# --------------------------------------------------------------------
# Decoding order
# --------------------------------------------------------------------


# Orders are judged first at the design's write-back delay and then at one and two stages
# more, so that the spare pipeline stages can be used later without new stalls.
DELAY_WEIGHTS = ((model.LAST_READ_WRITE, 100), (model.LAST_READ_WRITE + 1, 10),
                 (model.LAST_READ_WRITE + 2, 1))


def schedule_cost(rows):
    cost = 0
    for delay, weight in DELAY_WEIGHTS:
        run = model.decoder_run_schedule(rows, 2, delay)
        cost += weight * sum(run["iteration_stalls"])
    return cost


def initial_order(rng, base):
    # Layers that share block columns are kept apart, neighbours first.
    count = pair_counts(base)
    order = [rng.randrange(LAYERS)]
    while len(order) < LAYERS:
        rest = [l for l in range(LAYERS) if l not in order]
        def cost(l):
            near = 8 * count[order[-1]][l]
            if len(order) > 1:
                near += 3 * count[order[-2]][l]
            return near + rng.random()
        order.append(min(rest, key=cost))
    return order


def initial_columns(base, order):
    # Columns shared with the previous layer go last, columns shared with the next go first.
    rows = []
    for position, layer in enumerate(order):
        previous = order[position - 1]
        following = order[(position + 1) % LAYERS]
        columns = [j for j in range(COLUMNS) if base[layer][j] != EMPTY]
        def rank(j):
            return (base[previous][j] != EMPTY) - (base[following][j] != EMPTY)
        rows.append(sorted(columns, key=rank))
    return rows


def search_order(rng, base, steps):
    order = initial_order(rng, base)
    rows  = initial_columns(base, order)
    cost  = schedule_cost(rows)
    best  = (cost, list(order), [list(r) for r in rows])

    temperature = 20.0
    cooling     = math.exp(math.log(0.05 / temperature) / max(steps, 1))
    for _ in range(steps):
        if best[0] == 0:
            break
        if rng.random() < 0.25:
            a, b = rng.sample(range(LAYERS), 2)
            order[a], order[b] = order[b], order[a]
            rows[a], rows[b] = rows[b], rows[a]
            undo = ("layers", a, b)
        else:
            p = rng.randrange(LAYERS)
            a, b = rng.sample(range(WEIGHT), 2)
            rows[p][a], rows[p][b] = rows[p][b], rows[p][a]
            undo = ("columns", p, a, b)

        new_cost = schedule_cost(rows)
        if new_cost <= cost or rng.random() < math.exp((cost - new_cost) / temperature):
            cost = new_cost
            if cost < best[0]:
                best = (cost, list(order), [list(r) for r in rows])
        elif undo[0] == "layers":
            _, a, b = undo
            order[a], order[b] = order[b], order[a]
            rows[a], rows[b] = rows[b], rows[a]
        else:
            _, p, a, b = undo
            rows[p][a], rows[p][b] = rows[p][b], rows[p][a]
        temperature *= cooling
    return best[1], best[2]


# --------------------------------------------------------------------
# Interleaver
# --------------------------------------------------------------------


def generate_interleaver(rng):
    group_column = list(range(COLUMNS))
    rng.shuffle(group_column)
    bit_element = list(range(CIRCULANT))
    rng.shuffle(bit_element)
    return group_column, bit_element


# --------------------------------------------------------------------
# Output files
# --------------------------------------------------------------------


def tables_json(tables):
    lines = ["{"]
    lines.append(f'  "seed": {tables["seed"]},')
    lines.append('  "base": [')
    rows = ["    [" + ", ".join(str(v) for v in row) + "]" for row in tables["base"]]
    lines.append(",\n".join(rows))
    lines.append("  ],")
    lines.append(f'  "layer_order": {json.dumps(tables["layer_order"])},')
    for key in ("layer_columns", "layer_shifts"):
        lines.append(f'  "{key}": [')
        lines.append(",\n".join("    " + json.dumps(row) for row in tables[key]))
        lines.append("  ],")
    lines.append(f'  "group_column": {json.dumps(tables["group_column"])},')
    lines.append(f'  "bit_element": {json.dumps(tables["bit_element"])}')
    lines.append("}")
    return "\n".join(lines) + "\n"


def sv_list(values, width, per_line, indent):
    items = [f"{width}'d{v}" for v in values]
    lines = [", ".join(items[i:i + per_line]) for i in range(0, len(items), per_line)]
    return (",\n" + indent).join(lines)


def package_text(tables):
    indent = " " * 6
    column_rows = []
    shift_rows  = []
    for position in range(LAYERS):
        tail = "," if position < LAYERS - 1 else " "
        label = f" // position {position}, layer {tables['layer_order'][position]}"
        column_rows.append(indent + sv_list(tables["layer_columns"][position], 7, WEIGHT, indent)
                           + tail + label)
        shift_rows.append(indent + sv_list(tables["layer_shifts"][position], 5, WEIGHT, indent)
                          + tail + label)

    return "\n".join([
        "// --------------------------------------------------------------------",
        "// schio_code_pkg.sv",
        "// Code tables, generated by model/gen_code.py",
        "// --------------------------------------------------------------------",
        "",
        "package schio_code_pkg;",
        "",
        "  localparam int LAYERS  = 32;",
        "  localparam int WEIGHT  = 13;",
        "  localparam int COLUMNS = 128;",
        "",
        "  // column and shift for decoding position n, read i: index n*13+i",
        "  localparam logic [6:0] LAYER_COLUMN [0:LAYERS*WEIGHT-1] = '{",
        "\n".join(column_rows),
        "  };",
        "",
        "  localparam logic [4:0] LAYER_SHIFT [0:LAYERS*WEIGHT-1] = '{",
        "\n".join(shift_rows),
        "  };",
        "",
        "  // interleaver: group g -> block column pi(g); interleaved bit q of a group -> element sigma(q)",
        "  localparam logic [6:0] GROUP_COLUMN [0:127] = '{",
        indent + sv_list(tables["group_column"], 7, 16, indent),
        "  };",
        "",
        "  localparam logic [4:0] BIT_ELEMENT [0:31] = '{",
        indent + sv_list(tables["bit_element"], 5, 16, indent),
        "  };",
        "",
        "endpackage",
        "",
    ])


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------


def generate(seed, steps):
    rng  = random.Random(seed)
    base = generate_base(rng)
    errors = structure_errors(base)
    if errors:
        return None, errors

    # The interleaver is drawn before the order search, so that the search effort changes
    # only the decoding order and never the code.
    group_column, bit_element = generate_interleaver(rng)
    order, rows = search_order(rng, base, steps)
    tables = {
        "seed":          seed,
        "base":          base,
        "layer_order":   order,
        "layer_columns": rows,
        "layer_shifts":  [[base[layer][j] for j in row] for layer, row in zip(order, rows)],
        "group_column":  group_column,
        "bit_element":   bit_element,
    }
    return tables, table_errors(tables)


def report(tables):
    base = tables["base"]
    weights = [sum(1 for l in range(LAYERS) if base[l][j] != EMPTY) for j in range(INFO)]
    count = pair_counts(base)
    pairs = [count[a][b] for a in range(LAYERS) for b in range(a + 1, LAYERS)]
    print(f"seed {tables['seed']}")
    print(f"information columns of weight 3: {weights.count(3)}, of weight 4: {weights.count(4)}")
    print("layer pairs sharing 0/1/2/3+ columns: "
          f"{pairs.count(0)}/{pairs.count(1)}/{pairs.count(2)}/{sum(p >= 3 for p in pairs)}")
    print(f"4-cycles {len(four_cycles(base))}, 6-cycles in the base graph {count_six_cycles(base)}")
    for iterations in (1, 2, 3, 4):
        run = model.decoder_run_schedule(tables["layer_columns"], iterations)
        print(f"iterations {iterations}: cycles {run['iteration_cycles']} "
              f"stalls {run['iteration_stalls']} run_edges {run['run_edges']}")
    for delay, _ in DELAY_WEIGHTS[1:]:
        run = model.decoder_run_schedule(tables["layer_columns"], 2, delay)
        print(f"write-back at T+{delay}: iteration stalls {run['iteration_stalls']}")
    schedule = model.frame_schedule(tables["layer_columns"], model.Config())
    print(f"frame_cycles {schedule['frame_cycles']}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the Schio-LDPC code tables")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--steps", type=int, default=20000, help="order search steps")
    parser.add_argument("--output-dir", default=None,
                        help="write both files here instead of model/ and rtl/")
    parser.add_argument("--check", metavar="TABLES",
                        help="only check an existing code_tables.json")
    args = parser.parse_args(argv)

    if args.check:
        with open(args.check) as handle:
            tables = json.load(handle)
        errors = table_errors(tables)
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        if errors:
            print(f"error: {args.check} fails {len(errors)} checks", file=sys.stderr)
            return 1
        report(tables)
        return 0

    tables, errors = generate(args.seed, args.steps)
    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    if errors:
        return 1

    if args.output_dir:
        out = pathlib.Path(args.output_dir)
        out.mkdir(parents=True, exist_ok=True)
        json_path, package_path = out / "code_tables.json", out / "schio_code_pkg.sv"
    else:
        json_path, package_path = model.TABLES_PATH, PACKAGE
    json_path.write_text(tables_json(tables))
    package_path.write_text(package_text(tables))
    report(tables)
    return 0


if __name__ == "__main__":
    sys.exit(main())

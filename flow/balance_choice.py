"""Output clock balance choice"""

import argparse
import sys

CORNERS = ("slow", "typ", "fast")

# Clock slew that a new size may reach on its loads, unless its own size already gives more
SLEW_LIMIT_NS = 0.150

# Smallest gain in ps that an extra change must bring
MIN_GAIN_PS = 0.5

# Spread in ps below which fewer changes count for more than a narrower spread
# The specification allows 50 ps. The rest is left for the rerouted nets and for changes that
# do not add up exactly.
TARGET_PS = 30.0


def read_trials(path):
    with open(path) as file:
        lines = [line.split() for line in file if line.strip()]
    header = lines[0]
    if header[:4] != ["buffer", "master", "own", "slew_ns"]:
        sys.exit(f"balance: unparsed header in {path}")
    registers = header[4:]
    base = None
    options = {}
    owns = {}
    for fields in lines[1:]:
        if len(fields) != 4 + len(registers):
            sys.exit(f"balance: unparsed line in {path}: {' '.join(fields[:4])}")
        buffer, master, own = fields[:3]
        try:
            slew = float(fields[3])
            arrivals = [float(value) * 1000 for value in fields[4:]]
        except ValueError:
            sys.exit(f"balance: unparsed number in {path}: {' '.join(fields[:4])}")
        if buffer == "base":
            base = arrivals
        else:
            options[(buffer, master)] = (slew, arrivals)
            owns[buffer] = own
    if base is None:
        sys.exit(f"balance: no base line in {path}")
    return registers, base, options, owns


def spreads(predicted):
    return [max(values) - min(values) for values in predicted]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", nargs=3, required=True, help="trial tables at slow, typ and fast")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the three corners' tables, which must name the same registers and options
    tables = [read_trials(path) for path in arguments.trials]
    registers, _, options, owns = tables[0]
    for other in tables[1:]:
        if other[0] != registers or set(other[2]) != set(options) or other[3] != owns:
            sys.exit("balance: the corners' trial tables differ in registers or options")
    base = [table[1] for table in tables]

    # Keep each option's change of every register's arrival at every corner
    # A size is offered only where its slew stays within the limit at every corner, or within
    # what the buffer's own size gives there.
    deltas = {}
    for key in options:
        buffer, master = key
        own = (buffer, owns[buffer])
        allowed = all(table[2][key][0] <= max(SLEW_LIMIT_NS, table[2][own][0]) for table in tables)
        if not allowed:
            continue
        deltas[key] = [[value - start for value, start in zip(table[2][key][1], table[2][own][1])]
                       for table in tables]
    buffers = sorted(owns)
    choice = {buffer: owns[buffer] for buffer in buffers}

    def predict(picks):
        predicted = [list(values) for values in base]
        for buffer, master in picks.items():
            if master == owns[buffer]:
                continue
            for corner, change in enumerate(deltas[(buffer, master)]):
                for index, value in enumerate(change):
                    predicted[corner][index] += value
        return predicted

    def cost(picks):
        widths = spreads(predict(picks))
        edits = sum(master != owns[buffer] for buffer, master in picks.items())
        return (max(max(widths), TARGET_PS), edits, max(widths), sum(widths))

    def better(first, second):
        if first[0] < second[0] - MIN_GAIN_PS:
            return True
        if first[0] > second[0] + MIN_GAIN_PS:
            return False
        if first[1] != second[1]:
            return first[1] < second[1]
        for index in (2, 3):
            if first[index] < second[index] - MIN_GAIN_PS:
                return True
            if first[index] > second[index] + MIN_GAIN_PS:
                return False
        return False

    # Take the best single change until none gains, then the best pair of changes
    # The worst spread is set by the extreme registers alone, so a single change often gains
    # nothing where two together do.
    start = cost(choice)
    current = start
    rounds = 0
    while rounds < 200:
        rounds += 1
        best = None
        for key in deltas:
            buffer, master = key
            if choice[buffer] == master:
                continue
            trial = dict(choice, **{buffer: master})
            trial_cost = cost(trial)
            if better(trial_cost, current) and (best is None or better(trial_cost, best[0])):
                best = (trial_cost, trial)
        if best is None:
            keys = [key for key in deltas if choice[key[0]] != key[1]]
            for first_index, first in enumerate(keys):
                for second in keys[first_index + 1:]:
                    if first[0] == second[0]:
                        continue
                    trial = dict(choice, **{first[0]: first[1], second[0]: second[1]})
                    trial_cost = cost(trial)
                    if better(trial_cost, current) and (best is None or better(trial_cost, best[0])):
                        best = (trial_cost, trial)
        if best is None:
            break
        current, choice = best

    # Write the changed sizes and print the prediction
    predicted = predict(choice)
    widths = spreads(predicted)
    changes = [(buffer, owns[buffer], master) for buffer, master in choice.items() if master != owns[buffer]]
    with open(arguments.out, "w") as file:
        file.write("buffer own master\n")
        for buffer, own, master in changes:
            file.write(f"{buffer} {own} {master}\n")
            slews = "/".join(f"{table[2][(buffer, master)][0] * 1000:.0f}" for table in tables)
            print(f"balance: {buffer} from {own} to {master}, trial slew {slews} ps at slow/typ/fast")
    shifts = [sum(after) / len(after) - sum(start) / len(start) for after, start in zip(predicted, base)]
    print("balance: mean arrival moves " + ", ".join(
        f"{shift:+.0f} ps at {corner}" for shift, corner in zip(shifts, CORNERS)))
    before = spreads(base)
    print("balance: output registers spread " + ", ".join(
        f"{width:.0f} ps at {corner}" for width, corner in zip(before, CORNERS)) + " before")
    print(f"balance: {len(changes)} output clock buffers resized for a predicted spread of " + ", ".join(
        f"{width:.0f} ps at {corner}" for width, corner in zip(widths, CORNERS)) + f", choice in {arguments.out}")


if __name__ == "__main__":
    main()

from collections import deque
from dataclasses import dataclass, field

METRIC_MAX = 65535
RESIDUAL_BITS = 18
PATHS = 4
NODES = 8
LAYERS = 8

# modulation code: (levels per layer, bits per layer)
MODULATIONS = {0: (2, 1), 1: (4, 2), 2: (8, 3)}

PAIR_NUMBER = {(0, 1): 0, (0, 2): 1, (0, 3): 2, (1, 2): 3, (1, 3): 4, (2, 3): 5}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def amplitude(m, levels):
    return 2 * m - (levels - 1)


def label(m):
    return m ^ (m >> 1)


def label_bit(m, b, bits):
    return (label(m) >> (bits - 1 - b)) & 1


def index_of_label(value):
    m = value
    shift = 1
    while value >> shift:
        m ^= value >> shift
        shift += 1
    return m


def modulation_of(code):
    return MODULATIONS[min(code, 2)]


# coefficient entry

@dataclass
class Entry:
    coefficients: list
    noise_scale: int
    reciprocal: int
    order: list


def unpack_entry(bits):
    coefficients = [signed(bits >> (12 * i), 12) for i in range(16)]
    noise_scale = (bits >> 192) & 0xFFF
    reciprocal = (bits >> 204) & 0xFFF
    order = [(bits >> (216 + 2 * s)) & 3 for s in range(4)]
    return Entry(coefficients, noise_scale, reciprocal, order)


def pack_entry(entry):
    bits = 0
    for i, value in enumerate(entry.coefficients):
        assert -2048 <= value <= 2047
        bits |= (value & 0xFFF) << (12 * i)
    bits |= (entry.noise_scale & 0xFFF) << 192
    bits |= (entry.reciprocal & 0xFFF) << 204
    for s, stream in enumerate(entry.order):
        bits |= (stream & 3) << (216 + 2 * s)
    return bits


def coefficient_position(k, n):
    # (index into c, sign) of r(k,n), or None where R is zero
    if k > n:
        return None
    stream_k, axis_k = divmod(k - 1, 2)
    stream_n, axis_n = divmod(n - 1, 2)
    if stream_k == stream_n:
        return (stream_k, 1) if axis_k == axis_n else None
    q = PAIR_NUMBER[(stream_k, stream_n)]
    if axis_k == axis_n:
        return (4 + 2 * q, 1)
    if axis_k == 0:
        return (5 + 2 * q, 1)
    return (5 + 2 * q, -1)


def r_value(coefficients, k, n):
    position = coefficient_position(k, n)
    if position is None:
        return 0
    index, sign = position
    return sign * coefficients[index]


def product_table(coefficients):
    table = []
    for value in coefficients:
        row = [value * (2 * j + 1) for j in range(4)]
        assert all(-(1 << 14) <= p < (1 << 14) for p in row)
        table.append(row)
    return table


def product(table, k, n, m, levels):
    position = coefficient_position(k, n)
    if position is None:
        return 0
    index, sign = position
    a = amplitude(m, levels)
    value = table[index][abs(a) // 2]
    return value if (sign > 0) == (a > 0) else -value


def layer_metric(e):
    return min(METRIC_MAX, (e * e) >> 8)


def saturate(metric):
    return min(METRIC_MAX, metric)


# priors

def layer_priors(fields, order, bits):
    priors = {}
    for n in range(1, LAYERS + 1):
        stream, axis = divmod(n - 1, 2)
        base = 6 * order[stream] + axis * bits
        priors[n] = [fields[base + b] for b in range(bits)]
    return priors


def prior_scaling(priors, noise_scale):
    scaled, hard, gval = {}, {}, {}
    for n, values in priors.items():
        scaled[n] = [(abs(value) * noise_scale) >> 4 for value in values]
        hard[n] = [1 if value < 0 else 0 for value in values]
        gval[n] = [s if value >= 0 else -s for s, value in zip(scaled[n], values)]
    return scaled, hard, gval


def prior_terms(scaled, hard, levels, bits):
    terms = {}
    for n in scaled:
        terms[n] = []
        for m in range(levels):
            term = sum(scaled[n][b] for b in range(bits) if label_bit(m, b, bits) != hard[n][b])
            assert term < (1 << 15)
            terms[n].append(term)
    return terms


def neighbour_set(hard_bits, bits):
    centre = 0
    for value in hard_bits:
        centre = (centre << 1) | value
    members = [index_of_label(centre)]
    for b in range(bits):
        members.append(index_of_label(centre ^ (1 << (bits - 1 - b))))
    return members


def neighbour_table(hard, levels, bits):
    table = {}
    for n in range(1, 7):
        members = neighbour_set(hard[n], bits)
        table[n] = [min((abs(i - c), i) for i in members if i != c)[1] for c in range(levels)]
    return table


# vector context

@dataclass
class Context:
    levels: int
    bits: int
    coefficients: list
    table: list
    y: dict
    prior: dict
    gval: dict
    neighbour: dict
    reciprocal: int
    order: list
    tag: int


def build_context(entry, y, modulation, fields, tag):
    levels, bits = modulation_of(modulation)
    if fields is None:
        fields = [0] * 24
    priors = layer_priors(fields, entry.order, bits)
    scaled, hard, gval = prior_scaling(priors, entry.noise_scale)
    return Context(
        levels=levels,
        bits=bits,
        coefficients=list(entry.coefficients),
        table=product_table(entry.coefficients),
        y={n: y[n - 1] for n in range(1, LAYERS + 1)},
        prior=prior_terms(scaled, hard, levels, bits),
        gval=gval,
        neighbour=neighbour_table(hard, levels, bits),
        reciprocal=entry.reciprocal,
        order=list(entry.order),
        tag=tag,
    )


# paths

@dataclass
class Path:
    node_layer: int
    node_symbol: int
    metric: int
    lowest: int
    residual: dict
    symbols: dict = field(default_factory=dict)


def check_residual(value):
    assert -(1 << (RESIDUAL_BITS - 1)) <= value < (1 << (RESIDUAL_BITS - 1)), value
    return value


def fix_symbol(ctx, path, n, m, metric, node_layer, node_symbol):
    residual = {}
    for k in range(1, n):
        residual[k] = check_residual(path.residual[k] - product(ctx.table, k, n, m, ctx.levels))
    symbols = dict(path.symbols)
    symbols[n] = m
    return Path(node_layer, node_symbol, metric, n, residual, symbols)


def top_metrics(ctx, n):
    metrics = []
    for m in range(ctx.levels):
        e = ctx.y[n] - product(ctx.table, n, n, m, ctx.levels)
        metrics.append(saturate(layer_metric(e) + ctx.prior[n][m]))
    return metrics


def best_symbols(metrics):
    ranked = sorted(range(len(metrics)), key=lambda m: (metrics[m], m))[:PATHS]
    return ranked + [None] * (PATHS - len(ranked))


def top_layers(ctx):
    metric7 = top_metrics(ctx, 7)
    metric8 = top_metrics(ctx, 8)
    best7 = best_symbols(metric7)
    best8 = best_symbols(metric8)
    start = Path(0, 0, 0, LAYERS + 1, {k: ctx.y[k] for k in range(1, 8)})

    layer8 = [[None] * PATHS for _ in range(NODES)]
    sources = [[None] * PATHS for _ in range(NODES)]
    for m in range(ctx.levels):
        for rank in range(PATHS):
            if best7[rank] is not None:
                other = best7[rank]
                path = fix_symbol(ctx, start, 8, m, 0, 8, m)
                layer8[m][rank] = fix_symbol(ctx, path, 7, other, saturate(metric8[m] + metric7[other]), 8, m)
            if best8[rank] is not None:
                other = best8[rank]
                path = fix_symbol(ctx, start, 8, other, 0, 7, m)
                sources[m][rank] = fix_symbol(ctx, path, 7, m, saturate(metric7[m] + metric8[other]), 7, m)
    return layer8, sources


def reduction_stage(ctx, t, sources):
    n = t - 1
    candidates = []
    for m in range(NODES):
        for rank in range(PATHS):
            source = sources[m][rank]
            if source is None:
                continue
            for target in range(ctx.levels):
                e = source.residual[n] - product(ctx.table, n, n, target, ctx.levels)
                metric = saturate(source.metric + layer_metric(e) + ctx.prior[n][target])
                candidates.append((metric, target, m, rank))

    incoming = [[None] * PATHS for _ in range(NODES)]
    outgoing = [[None] * PATHS for _ in range(NODES)]
    for node in range(NODES):
        into = sorted((c for c in candidates if c[1] == node), key=lambda c: (c[0], c[2], c[3]))
        for rank, (metric, target, m, source_rank) in enumerate(into[:PATHS]):
            incoming[node][rank] = fix_symbol(ctx, sources[m][source_rank], n, target, metric, n, target)
        out = sorted((c for c in candidates if c[2] == node), key=lambda c: (c[0], c[1], c[3]))
        for rank, (metric, target, m, source_rank) in enumerate(out[:PATHS]):
            outgoing[node][rank] = fix_symbol(ctx, sources[m][source_rank], n, target, metric, t, m)
    return incoming, outgoing


def nearest_index(ctx, n, e):
    r = ctx.coefficients[(n - 1) // 2]
    return sum(1 for k in range(1, ctx.levels) if e > r * (2 * k - ctx.levels))


def complete_path(ctx, path):
    for n in range(path.lowest - 1, 0, -1):
        e = path.residual[n]
        nearest = nearest_index(ctx, n, e)
        other = ctx.neighbour[n][nearest]
        options = []
        for i in (nearest, other):
            cost = layer_metric(e - product(ctx.table, n, n, i, ctx.levels)) + ctx.prior[n][i]
            options.append((saturate(cost), i))
        cost, winner = min(options)
        path = fix_symbol(ctx, path, n, winner, saturate(path.metric + cost), path.node_layer, path.node_symbol)
    return path


# llr computation

def llr_round(extrinsic, reciprocal):
    return min(31, max(-32, (extrinsic * reciprocal + 32768) >> 16))


def node_minima(ctx, paths):
    minima = {t: [METRIC_MAX] * ctx.levels for t in range(1, LAYERS + 1)}
    for path in paths:
        assert path.lowest == 1
        t, m = path.node_layer, path.node_symbol
        minima[t][m] = min(minima[t][m], path.metric)
    return minima


def layer_llrs(ctx, minima):
    llrs = {}
    for t in range(1, LAYERS + 1):
        llrs[t] = []
        for b in range(ctx.bits):
            one = min(minima[t][m] for m in range(ctx.levels) if label_bit(m, b, ctx.bits))
            zero = min(minima[t][m] for m in range(ctx.levels) if not label_bit(m, b, ctx.bits))
            llrs[t].append(llr_round(one - zero - ctx.gval[t][b], ctx.reciprocal))
    return llrs


def stream_fields(llrs, order, bits):
    fields = [0] * 24
    for p in range(4):
        if p not in order:
            continue
        s = order.index(p)
        for b in range(bits):
            fields[6 * p + b] = llrs[2 * s + 1][b]
            fields[6 * p + bits + b] = llrs[2 * s + 2][b]
    return fields


def pack_fields(fields):
    word = 0
    for i, value in enumerate(fields):
        assert -32 <= value <= 31
        word |= (value & 63) << (6 * i)
    return word


def unpack_fields(word):
    return [signed(word >> (6 * i), 6) for i in range(24)]


def detection_paths(ctx):
    layer8, sources = top_layers(ctx)
    complete = [complete_path(ctx, p) for row in layer8 for p in row if p is not None]
    for t in range(7, 1, -1):
        incoming, outgoing = reduction_stage(ctx, t, sources)
        finished = [p for row in outgoing for p in row if p is not None]
        if t > 2:
            finished = [complete_path(ctx, p) for p in finished]
        else:
            finished += [p for row in incoming for p in row if p is not None]
        complete += finished
        sources = incoming
    return complete


def detect(ctx):
    minima = node_minima(ctx, detection_paths(ctx))
    fields = stream_fields(layer_llrs(ctx, minima), ctx.order, ctx.bits)
    return ctx.tag, pack_fields(fields)


# interface words

def channel_beats(entry_bits, tone, bank):
    beats = []
    for i in range(4):
        header = i
        if i == 0:
            header |= tone << 2
        elif i == 1:
            header |= bank << 2
        beats.append(((entry_bits >> (56 * i)) & ((1 << 56) - 1)) | (header << 56))
    return beats


@dataclass
class Vector:
    y: list
    tone: int
    slot: int
    second: int
    bank: int
    modulation: int


def unpack_vector(word):
    y = [signed(word >> (12 * k), 12) for k in range(8)]
    return Vector(
        y=y,
        tone=(word >> 96) & 63,
        slot=(word >> 102) & 3,
        second=(word >> 104) & 1,
        bank=(word >> 105) & 1,
        modulation=(word >> 106) & 3,
    )


def pack_vector(vector, spare=0):
    word = 0
    for k, value in enumerate(vector.y):
        assert -2048 <= value <= 2047
        word |= (value & 0xFFF) << (12 * k)
    word |= vector.tone << 96
    word |= vector.slot << 102
    word |= vector.second << 104
    word |= vector.bank << 105
    word |= vector.modulation << 106
    word |= (spare & 0xFFFFF) << 108
    return word


def llr_tag(tone, slot, second):
    return tone | (slot << 6) | (second << 8)


# slice

class Output:
    def __init__(self, tag, data):
        self.tag = tag
        self.data = data
        self.discarded = False


class Slice:
    def __init__(self):
        self.banks = [[None] * 64 for _ in range(2)]
        self.buffer = [None] * 256
        self.outputs = []
        self.settled = 0
        self.reset()

    def reset(self):
        self.assembly = None
        self.vectors = deque()
        self.priors_queue = deque()
        self.framing_error = False
        self.modulation_error = False

    def channel(self, word):
        index = (word >> 56) & 3
        header = word >> 58
        data = word & ((1 << 56) - 1)

        if index == 0:
            if self.assembly is not None:
                self.framing_error = True
            self.assembly = {"tone": header & 63, "beats": [data]}
            return

        if self.assembly is None or len(self.assembly["beats"]) != index:
            self.framing_error = True
            self.assembly = None
            return

        if index == 1:
            self.assembly["bank"] = header & 1
        self.assembly["beats"].append(data)
        if index == 3:
            bits = sum(beat << (56 * i) for i, beat in enumerate(self.assembly["beats"]))
            self.banks[self.assembly["bank"]][self.assembly["tone"]] = unpack_entry(bits)
            self.assembly = None

    def vector(self, word):
        vector = unpack_vector(word)
        if vector.modulation == 3:
            self.modulation_error = True
        entry = self.banks[vector.bank][vector.tone]
        if entry is None:
            raise ValueError(f"tone {vector.tone} bank {vector.bank} was never loaded")
        address = (vector.slot << 6) | vector.tone
        if vector.second:
            y = self.buffer[address]
            if y is None:
                raise ValueError(f"slot {vector.slot} tone {vector.tone} holds no first-pass vector")
        else:
            y = vector.y
            self.buffer[address] = list(y)
        self.vectors.append((vector, entry, list(y)))
        return self.start()

    def priors(self, word):
        self.priors_queue.append(unpack_fields(word))
        return self.start()

    def start(self):
        started = []
        while self.vectors:
            vector, entry, y = self.vectors[0]
            fields = None
            if vector.second:
                if not self.priors_queue:
                    break
                fields = self.priors_queue.popleft()
            self.vectors.popleft()
            tag = llr_tag(vector.tone, vector.slot, vector.second)
            output = Output(*detect(build_context(entry, y, vector.modulation, fields, tag)))
            self.outputs.append(output)
            started.append(output)
        return started

    def check_accepted(self):
        # a held vector blocks every later one, and each port holds one word
        if len(self.vectors) > 1 or len(self.priors_queue) > 1:
            raise ValueError("barrier would wait for a word that cannot be accepted")

    def wait(self):
        self.check_accepted()
        self.settled = len(self.outputs)

    def core_reset(self):
        self.wait()
        self.reset()

    def abort(self):
        self.check_accepted()
        discarded = self.outputs[self.settled:]
        for output in discarded:
            output.discarded = True
        self.settled = len(self.outputs)
        self.reset()
        return discarded

    def errors(self):
        return {"FRAMING": self.framing_error, "MODULATION": self.modulation_error}

    def clear_errors(self):
        self.framing_error = False
        self.modulation_error = False


# case files

def replay(lines):
    model = Slice()
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "C":
            model.channel(int(words[1], 16))
        elif kind == "V":
            model.vector(int(words[1], 16))
        elif kind == "P":
            model.priors(int(words[1], 16))
        elif kind == "W":
            model.wait()
        elif kind == "R":
            model.core_reset()
        elif kind == "X":
            model.abort()
        elif kind != "E":
            raise ValueError(f"unknown line {line!r}")
    return [(o.tag, o.data) for o in model.outputs if not o.discarded]


def expected_words(lines):
    words = []
    for line in lines:
        parts = line.split()
        if parts and parts[0] == "E":
            words.append((int(parts[1], 16), int(parts[2], 16)))
    return words

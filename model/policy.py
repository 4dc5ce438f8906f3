import random

from syntax import NO_SPLIT


class Policy:
    """Random choices of the generator. Every knob is a probability or a weight table."""

    def __init__(self, seed, **knobs):
        self.random = random.Random(seed)
        self.split_weight = knobs.get("split_weight", {128: 0.8, 64: 0.7, 32: 0.55, 16: 0.4, 8: 0.3, 4: 0.2})
        self.split_kinds = knobs.get("split_kinds", {"qt": 2, "bt_hor": 1, "bt_ver": 1, "tt_hor": 1, "tt_ver": 1})
        self.cu_weights = knobs.get("cu_weights", {"skip": 3, "merge": 2, "amvp": 3, "intra": 1})
        self.no_intra = knobs.get("no_intra", False)
        self.coded_probability = knobs.get("coded_probability", 0.5)
        self.south_max = knobs.get("south_max", 40)
        self.south_min = knobs.get("south_min", 0)
        self.mvd_style = knobs.get("mvd_style", "mixed")
        self.fixed = knobs.get("fixed", {})
        self.weights = knobs.get("weights", {})
        self.ctu_split_weight = knobs.get("ctu_split_weight", {})
        self.reseed_per_ctu = knobs.get("reseed_per_ctu")
        self.current_ctu = None

    def chance(self, probability):
        return self.random.random() < probability

    def weighted(self, options, table):
        weights = [table.get(option, 0) for option in options]
        if sum(weights) <= 0:
            return self.random.choice(options)
        return self.random.choices(options, weights)[0]

    def pick(self, coder, name, options, info):
        if self.reseed_per_ctu is not None and coder.ctu_x != self.current_ctu:
            self.current_ctu = coder.ctu_x
            seeds = self.reseed_per_ctu
            self.random.seed(seeds[coder.ctu_x] if isinstance(seeds, list) else seeds)
        if name == "split":
            return self.pick_split(coder, options, info)
        if name == "cu":
            return self.pick_cu(options)
        if name == "mvd":
            return self.pick_mvd()
        if name == "non_inter_flag" and self.no_intra:
            return 0
        if name == "cu_coded_flag":
            return int(self.chance(self.coded_probability))
        if name in self.fixed:
            value = self.fixed[name]
            return value if value in options else options[-1]
        if name in self.weights:
            return self.weighted(options, self.weights[name])
        return self.random.choice(options)

    def pick_split(self, coder, options, info):
        splits = [option for option in options if option != NO_SPLIT]
        if self.no_intra:
            allowed = [split for split in splits
                       if coder.mode_type_condition(info["width"], info["height"], split, info["mode"]) != 1]
            if allowed or not info["inside"]:
                splits = allowed or splits
        if not info["inside"]:
            return self.weighted(splits, self.split_kinds)
        if not splits:
            return NO_SPLIT
        size = max(info["width"], info["height"])
        table = self.ctu_split_weight.get(coder.ctu_x, self.split_weight)
        if not self.chance(table.get(size, 0.0)):
            return NO_SPLIT
        return self.weighted(splits, self.split_kinds)

    def pick_cu(self, options):
        table = dict(self.cu_weights)
        if self.no_intra and options != ["intra"]:
            table["intra"] = 0
        return self.weighted(options, table)

    def pick_magnitude(self):
        roll = self.random.random()
        if roll < 0.4:
            return self.random.randint(1, 3)
        if roll < 0.8:
            return self.random.randint(4, 200)
        if roll < 0.95:
            return self.random.randint(200, 5000)
        return self.random.randint(5000, 1 << 15)

    def pick_mvd(self):
        if self.mvd_style == "pairs" and self.chance(0.5):
            return tuple(max(2, self.pick_magnitude()) * self.random.choice((-1, 1)) for _ in range(2))
        if self.mvd_style in ("one", "pairs"):
            value = self.pick_magnitude() * self.random.choice((-1, 1))
            return (value, 0) if self.chance(0.5) else (0, value)
        components = []
        for _ in range(2):
            if self.chance(0.3):
                components.append(0)
            else:
                components.append(self.pick_magnitude() * self.random.choice((-1, 1)))
        return tuple(components)

    def south_script(self, coder):
        count = self.random.randint(self.south_min, self.south_max)
        script = []
        for _ in range(count):
            if self.chance(0.4):
                script.append((-1, self.random.randint(0, 1)))
            else:
                script.append((self.random.randrange(8), int(self.chance(0.3))))
        return script

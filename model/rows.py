from cabac import StreamError
from config import ENGINES
from syntax import PictureMap, RowCoder, start_contexts


class Row:
    def __init__(self, number, picture, config, policy):
        self.number = number
        self.picture = picture
        self.config = config
        self.policy = policy

    @property
    def engine(self):
        return self.number % ENGINES


class Sequence:
    """Rows in decoding order, with the state that carries from row to row."""

    def __init__(self):
        self.rows = []
        self.picture = None
        self.map = None
        self.snapshot = None

    def add_row(self, picture, config, policy, accept=None, attempts=50):
        if picture != self.picture:
            self.picture = picture
            self.map = PictureMap(config.pic_width, config.pic_height)
            self.snapshot = None
        assert config.ctu_row * config.ctu_size < config.pic_height
        row = Row(len(self.rows), picture, config, policy)
        for _ in range(attempts):
            saved = dict(self.map.units)
            coder = RowCoder(config, self.map, start_contexts(config, self.snapshot), policy=policy)
            coder.row()
            if accept is None or accept(coder):
                break
            self.map.units = saved
        else:
            raise RuntimeError("row %d: no attempt was accepted" % row.number)
        row.bits = coder.bits
        row.records = coder.records
        row.south_scripts = coder.south_scripts
        row.encoder_handoffs = coder.handoffs
        row.encoder_handoff_counts = coder.handoff_counts
        row.counts = coder.counts
        row.record_counts = coder.record_counts
        row.ctu0_used = coder.ctu0_used
        row.used = coder.used
        row.amvp_cus = coder.amvp_cus
        self.snapshot = coder.snapshot
        self.rows.append(row)
        return row


def decode(rows, bit_streams=None, coder_class=RowCoder):
    """Decode every row again from its bits and check it against the generator. Returns per-row results.
    coder_class lets a check decode with a deliberately different syntax rule."""
    results = []
    picture = None
    picture_map = None
    snapshot = None
    for row in rows:
        config = row.config
        if row.picture != picture:
            picture = row.picture
            picture_map = PictureMap(config.pic_width, config.pic_height)
            snapshot = None
        bits = row.bits if bit_streams is None else bit_streams[row.number]
        coder = coder_class(config, picture_map, start_contexts(config, snapshot), bits=bits,
                            south_scripts=row.south_scripts)
        coder.row()
        if coder.records != row.records:
            raise StreamError("row %d: records differ from the generator" % row.number)
        if len(coder.handoffs) != len(row.encoder_handoffs):
            raise StreamError("row %d: hand-off count differs" % row.number)
        for decoded, encoded in zip(coder.handoffs, row.encoder_handoffs):
            for side in (0, 1):
                if (decoded[side][0], decoded[side][2]) != (encoded[side][0], encoded[side][2]):
                    raise StreamError("row %d: hand-off range or position differs" % row.number)
        if coder.handoff_counts != row.encoder_handoff_counts:
            raise StreamError("row %d: bins between hand-offs differ" % row.number)
        if coder.counts != row.counts:
            raise StreamError("row %d: bin counts differ" % row.number)
        flushed = len(row.bits)
        while flushed and not row.bits[flushed - 1]:
            flushed -= 1
        if coder.end_position != flushed:
            raise StreamError("row %d: row ends at bit %d, flush ends at bit %d" % (row.number, coder.end_position,
                                                                                 flushed))
        if any(bits[coder.end_position:]):
            raise StreamError("row %d: nonzero bits after the alignment bit" % row.number)
        results.append(coder)
        snapshot = coder.snapshot
    return results

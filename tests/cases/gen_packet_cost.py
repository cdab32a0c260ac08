"""Paced cases for the per-packet cost of actions: N writes ahead of on-time symbol 10 in packets of K.

Every variant of a kind writes the same N words to the same consecutive addresses, so that variants
differ only in their packet headers. The cases go to build/packet_cost, not to the bench's cases.
Arguments: KIND:N:K, KIND state or register.
"""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases as g  # noqa: E402

OUT = pathlib.Path("build/packet_cost")
STATE_START = (0 << 8) | 246
REGISTER_START = 0x20


def case(kind, count, size):
    chan = g.channel.Troposcatter(seed=11)
    weights = g.pretrained_weights(chan)
    streams = g.Streams()
    for packet in g.weight_packets(weights):
        streams.packet(packet)
    for n, symbol in enumerate(chan.symbols(20)):
        if n == 10:
            done = 0
            while done < count:
                words = min(size, count - done)
                if kind == "state":
                    streams.packet(g.state_write(STATE_START + done, [(0, 0)] * words))
                else:
                    streams.packet(g.register_write(REGISTER_START + done, [0] * words))
                done += words
        streams.symbol(g.channel_samples(chan, symbol), marker=(n == 0))
    return streams


def main():
    for spec in sys.argv[1:]:
        kind, count, size = spec.split(":")
        folder = OUT / ("%s_%s_%s" % (kind, count, size)) / "paced"
        g.write_case(folder, case(kind, int(count), int(size)))
        print(folder.parent)


if __name__ == "__main__":
    main()

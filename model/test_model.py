#!/usr/bin/env python3
#------------------------------------------------------------------------------
# test_model.py  Unit tests of the reference model
#------------------------------------------------------------------------------

import os
import random
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ventspils_age_model as model
import ring_timing


def random_configs(count, seed=2024):
    generator = random.Random(seed)
    configs = []
    for _ in range(count):
        ring_size = generator.randint(2, 8)
        configs.append(model.GatherConfig(ring_size,
                                          generator.randrange(ring_size),
                                          2 * generator.randint(1, 128),
                                          generator.randrange(1024),
                                          generator.getrandbits(32)))
    return configs


EDGE_CONFIGS = [
    model.GatherConfig(8, 7, 256, 1023, 0),
    model.GatherConfig(8, 0, 256, 0, 0xFFFFFFFF),
    model.GatherConfig(2, 0, 2, 1023, 1),
    model.GatherConfig(3, 2, 20, 7, 3),
]

#------------------------------------------------------------------------------
# Shard data
#------------------------------------------------------------------------------

class ShardDataTest(unittest.TestCase):

    def test_fmix32_known_values(self):
        # MurmurHash3 x86_32 of an empty key is fmix32(seed).
        self.assertEqual(model.fmix32(0), 0)
        self.assertEqual(model.fmix32(1), 0x514E28B7)
        self.assertEqual(model.fmix32(0xFFFFFFFF), 0x81F16F39)

    def test_word_packing(self):
        data = model.shard_flit(5, 3, 17)
        words = []
        for word in range(8):
            key = (5 * 0x9E3779B1 + 3 * 0x85EBCA77 + 17 * 0xC2B2AE3D + word * 0x27D4EB2F) % 2**32
            words.append(model.fmix32(key))
            self.assertEqual((data >> (32 * word)) & 0xFFFFFFFF, words[word])
        self.assertEqual(model.data_hex(data), "".join(f"{value:08x}" for value in reversed(words)))

    def test_flits_differ(self):
        values = {model.shard_flit(1, tile, flit) for tile in range(8) for flit in range(256)}
        self.assertEqual(len(values), 8 * 256)

#------------------------------------------------------------------------------
# Address map
#------------------------------------------------------------------------------

class AddressMapTest(unittest.TestCase):

    def test_worked_examples(self):
        config = model.GatherConfig(8, 5, 64, 1000, 4)
        # region (1000 + 5*32 + 0) mod 1024 = 136
        self.assertEqual(model.flit_location(config, 5, model.CW, 0), (0, 17))
        self.assertEqual(model.flit_location(config, 5, model.CCW, 0), (4, 145))
        # region (1000 + 0 + 23) mod 1024 = 1023
        self.assertEqual(model.flit_location(config, 0, model.CW, 23), (7, 127))
        self.assertEqual(model.flit_location(config, 0, model.CCW, 23), (3, 255))

    def test_one_to_one(self):
        for config in random_configs(400) + EDGE_CONFIGS:
            locations = set()
            for origin in range(config.ring_size):
                for direction in model.DIRECTIONS:
                    for index in range(config.half):
                        bank, row = model.flit_location(config, origin, direction, index)
                        self.assertIn(bank, range(8))
                        self.assertIn(row, range(128 * direction, 128 * direction + 128))
                        locations.add((bank, row))
            self.assertEqual(len(locations), config.tensor_flits, config)
            self.assertEqual(model.check_one_to_one(config), config.tensor_flits)

    def test_full_tensor_fills_every_row(self):
        config = model.GatherConfig(8, 0, 256, 517, 9)
        image = model.image_after_gather(config)
        self.assertTrue(all(entry is not None for bank in image for entry in bank))

    def test_streams_walk_banks_in_order(self):
        config = model.GatherConfig(8, 4, 256, 3, 0)
        for direction in model.DIRECTIONS:
            for origins in (model.read_origins(config, direction), model.write_origins(config, direction)):
                banks = [model.flit_location(config, origin, direction, index)[0]
                         for origin, index in model.stream_positions(config, origins)]
                self.assertTrue(all((after - before) % 8 == 1 for before, after in zip(banks, banks[1:])))

    def test_load_image(self):
        for config in random_configs(50, seed=7):
            image = model.image_after_load(config)
            stored = [(bank, row) for bank in range(8) for row in range(256) if image[bank][row] is not None]
            self.assertEqual(len(stored), config.shard_flits)
            for flit in range(config.shard_flits):
                direction, index = divmod(flit, config.half)
                region = (config.base + config.tile * config.half + index) % 1024
                bank = (region + 4 * direction) % 8
                row = 128 * direction + region // 8
                self.assertEqual(image[bank][row], model.shard_flit(config.seed, config.tile, flit))

#------------------------------------------------------------------------------
# Drain stream
#------------------------------------------------------------------------------

class DrainTest(unittest.TestCase):

    def test_drain_is_shards_in_tile_order(self):
        for config in random_configs(60, seed=11) + EDGE_CONFIGS:
            expected = [model.shard_flit(config.seed, flit // config.shard_flits, flit % config.shard_flits)
                        for flit in range(config.tensor_flits)]
            self.assertEqual(model.drain_stream(config), expected, config)

    def test_drain_same_on_every_tile(self):
        streams = {tuple(model.drain_stream(model.GatherConfig(5, tile, 12, 1020, 77))) for tile in range(5)}
        self.assertEqual(len(streams), 1)

#------------------------------------------------------------------------------
# Headers and ring streams
#------------------------------------------------------------------------------

class RingStreamTest(unittest.TestCase):

    def test_header_fields(self):
        header = model.ring_header(127, 6, model.CCW)
        self.assertEqual(header, 0x0000_0E7F)
        self.assertEqual(model.header_fields(header), (127, 6, 1))
        self.assertEqual(model.ring_header(0, 1, model.CW), 0x100)
        self.assertEqual(model.ring_flit_hex(0x100, 0xAB)[:8], "00000100")
        self.assertEqual(len(model.ring_flit_hex(0x100, 0xAB)), 72)

    def test_receive_headers(self):
        for config in random_configs(60, seed=13) + EDGE_CONFIGS:
            for direction in model.DIRECTIONS:
                step = -1 if direction == model.CW else 1
                stream = model.receive_stream(config, direction)
                self.assertEqual(len(stream), config.stream_flits)
                for position, (header, data) in enumerate(stream):
                    hop, index = divmod(position, config.half)
                    origin = (config.tile + step * (hop + 1)) % config.ring_size
                    self.assertEqual(header >> 12, 0)
                    self.assertEqual(model.header_fields(header), (index, origin, direction))
                    self.assertEqual(data, model.shard_flit(config.seed, origin, direction * config.half + index))

    def test_forward_starts_with_own_half(self):
        config = model.GatherConfig(8, 3, 256, 0, 1)
        own = model.shard(config, 3)
        for direction in model.DIRECTIONS:
            stream = model.forward_stream(config, direction)
            self.assertEqual([data for _, data in stream[:128]], own[128 * direction:128 * direction + 128])

    def test_neighbours_agree(self):
        for config in random_configs(40, seed=17):
            tiles = [model.GatherConfig(config.ring_size, tile, config.shard_flits, config.base, config.seed)
                     for tile in range(config.ring_size)]
            for tile in range(config.ring_size):
                after = tiles[(tile + 1) % config.ring_size]
                before = tiles[(tile - 1) % config.ring_size]
                self.assertEqual(model.forward_stream(tiles[tile], model.CW), model.receive_stream(after, model.CW))
                self.assertEqual(model.forward_stream(tiles[tile], model.CCW), model.receive_stream(before, model.CCW))

    def test_bad_configuration_refused(self):
        for arguments in ((1, 0, 256, 0), (9, 0, 256, 0), (8, 8, 256, 0), (8, 0, 7, 0),
                          (8, 0, 258, 0), (8, 0, 0, 0), (8, 0, 256, 1024)):
            with self.assertRaises(ValueError):
                model.GatherConfig(*arguments)

#------------------------------------------------------------------------------
# Ring timing
#------------------------------------------------------------------------------

class RingTimingTest(unittest.TestCase):

    def test_specified_point_has_no_conflict(self):
        result = ring_timing.simulate(ring_timing.Setup(skid_depth=6))
        self.assertEqual(result.lost, 0)
        self.assertLess(result.cycles, 910)

    def test_unrotated_banks_conflict(self):
        order = (0, 2, 1, 3)
        result = ring_timing.simulate(ring_timing.Setup(skid_depth=4, order=order, rotation=False))
        self.assertGreater(result.cycles, 1000)
        rotated = ring_timing.simulate(ring_timing.Setup(skid_depth=4, order=order, rotation=True))
        self.assertLess(rotated.cycles, 910)

    def test_late_reservation_free_loses_throughput(self):
        skew = dict(ring_timing.skew_patterns(4))["random1"]
        late = [ring_timing.simulate(ring_timing.Setup(skid_depth=4, order=order, skew=skew, early_free=False))
                for order in ring_timing.parse_order("all")]
        early = [ring_timing.simulate(ring_timing.Setup(skid_depth=4, order=order, skew=skew))
                 for order in ring_timing.parse_order("all")]
        self.assertGreater(max(result.cycles for result in late), 1000)
        self.assertLessEqual(max(result.cycles for result in early), 920)


if __name__ == "__main__":
    unittest.main(verbosity=1)

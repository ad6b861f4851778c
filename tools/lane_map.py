# ============================================================================
# lane_map.py : lane and word-domain table read from lane_map.vh
# ============================================================================

import os
import re

MAP_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "common", "lane_map.vh")


def _value(text, name):
    match = re.search(r"`define\s+%s\s+(\d+)'h([0-9A-Fa-f_]+)\s*$" % name, text, re.MULTILINE)
    if not match:
        raise ValueError("lane_map: no `define %s in %s" % (name, MAP_FILE))
    return int(match.group(2).replace("_", ""), 16)


def load(path=MAP_FILE):
    """Return (input lane -> domain, output lane -> domain, domain -> bank)."""
    text = open(path).read()
    rx = _value(text, "PF_RX_DOMAINS")
    tx = _value(text, "PF_TX_DOMAINS")
    banks = _value(text, "PF_DOMAIN_BANKS")
    rx_domain = {lane: (rx >> (2 * lane)) & 3 for lane in range(24)}
    tx_domain = {lane: (tx >> (2 * lane)) & 3 for lane in range(8)}
    domain_bank = {domain: (banks >> (4 * domain)) & 15 for domain in range(4)}
    return rx_domain, tx_domain, domain_bank

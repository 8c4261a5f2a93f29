# Written by flow/eco_frozen.py from the ECO's patch report; make eco-frozen
# writes it again and stops while it differs from the committed copy.
[frozen]
start  = "build/ftnd_part/11_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the comparator's 1.0 cone lost its last load to the new cone and was removed"
except = [
  "_34208_", "_34210_", "_34211_", "_34212_", "_34213_", "_34214_",
  "_34215_", "_34216_", "_34217_", "_34218_", "_34219_", "_43031_",
  "_44127_", "_44128_", "_44129_", "_44130_", "_44131_", "_44132_",
  "_44133_", "_44134_", "_44135_", "_44136_", "_44137_", "_44138_",
  "_44139_", "_44140_", "_44141_", "_44142_", "_44143_", "_44144_",
  "_44145_", "_44146_", "_44147_", "_44148_", "_44149_", "_44150_",
  "_44151_", "_44152_", "_44153_", "_44154_", "_44155_", "_44156_",
  "_44157_", "_44158_", "_44159_", "_44160_", "_44161_", "_44162_",
  "_44163_", "_44164_", "_44165_", "_44166_", "_44167_", "_44168_",
  "_44169_", "_44170_", "_44171_", "_44172_", "_44173_", "_44174_",
  "_44175_", "_44176_", "_44177_", "_44178_", "_44179_", "_44180_",
  "_44181_", "_44182_", "_44183_", "_44184_", "_44185_", "_44186_",
  "_44187_", "_44188_", "_44189_", "_44190_", "_44191_", "_44192_",
  "_44193_", "_44194_", "_44195_", "_44196_", "_44197_", "_44198_",
  "_44199_", "_44200_", "_44201_", "_44202_", "_44203_", "_44204_",
  "_44205_", "_44206_", "_44207_", "_44208_", "_44209_", "_44210_",
  "_44211_", "_44212_", "_44213_", "_44214_", "_44215_", "_44216_",
  "_44217_", "_44218_", "_44219_", "_44220_", "_44221_", "_44222_",
  "_44223_", "_44224_", "_44225_", "_44226_", "_44227_", "_44228_",
  "_44229_", "_44230_", "_44231_", "_44232_", "_44233_", "_44234_",
  "_44235_", "_44236_", "_44237_", "_44238_", "_44239_", "_44240_",
  "_44241_", "_44242_", "_44243_", "_44244_", "_44245_", "_44246_",
  "_44247_", "_44248_", "_44249_", "_44250_", "_44251_", "_44252_",
  "_44253_", "_44254_", "_44255_", "_44256_", "_44257_", "_44258_",
  "_44259_", "_44260_", "_44261_", "_44262_", "_44263_", "_44264_",
  "_44265_", "_44266_", "_44267_", "_44268_", "_44269_", "_44270_",
  "_44271_", "_44272_", "_44273_", "_44274_", "_44275_", "_44276_",
  "_44277_", "_44278_", "_44279_", "_44280_", "rebuffer148", "rebuffer149",
  "rebuffer150", "rebuffer151", "rebuffer152", "rebuffer153", "rebuffer154", "rebuffer868",
]

# Channel partition sign-off

include = ["signoff/btc_channel.limits.toml", "signoff/btc_channel.setup.toml"]
design = "designs/btc_channel.json"

[files]
synth = "build/btc_channel/synth.v"
def = "build/btc_channel/final.def"
gds = "build/btc_channel/final.gds"

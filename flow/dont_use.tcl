# The platform's exclusions, plus every flip-flop without a scan twin: only
# DFFHQN has SDFH. DFFASRHQNx1 stays for the reset synchronizer alone.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

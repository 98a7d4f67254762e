# Turn the first mirrored 256x64 macro back to R0, so that its pin edge faces the core's west edge.
0,/\(fakeram_256x64 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/

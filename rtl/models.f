rtl/models/fakeram_256x128.sv
rtl/models/fakeregfile_128x64.sv

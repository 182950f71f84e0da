diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -23,6 +23,11 @@
 the model or the generator, the files are rewritten and committed together
 with it.
 
+The cases ``rq_clamp_relu6`` and ``rq_clamp_inverted`` are from release 1.2.
+They are written by the generator of release 1.2 (the reference model as
+patched by the activation clamp ECO), which writes every case of release 1.1
+unchanged.
+
 2. Files
 ========
 
@@ -44,9 +49,25 @@
 ==========
 
 The configuration file holds the register values in the layout of the
-register map in the interface description, section 2.2. Words 0x2A to 0x3F
-are zero, so the testbench writes words 0x00 to 0x29 over the ring and then
-commits.
+register map in the interface description, section 2.2. The testbench
+writes words 0x00 to 0x29 over the ring and then commits. Words 0x2A to
+0x3F are zero, except that from release 1.2 word 0x2D gives the ACTIVATION
+register, encoded as below. The flag in bit 31 belongs to the file and is
+never written to the engine.
+
+==============  ============================================================
+Word 0x2D       Meaning for the testbench
+==============  ============================================================
+0x0000_0000     ACTIVATION at its defaults, 0x0000_7F80, as in every case
+                of release 1.1. Before the commit the testbench writes
+                0x0000_7F80 to 0x2D, unless no write to 0x2D has been
+                carried out since the last ring reset
+0x8000_hhhh     bits 15..0 (hhhh) are written to 0x2D before the commit
+any other       malformed, and the case is refused
+==============  ============================================================
+
+A testbench of release 1.1 never writes 0x2D, so it replays only the cases
+whose word 0x2D is zero.
 
 In the beat files the first line is the number of beats that follow, and
 every line has 17 hex digits. Each beat is a 68-bit word laid out as below.
diff -ruN a/tests/cases/rq_clamp_inverted.cfg.hex b/tests/cases/rq_clamp_inverted.cfg.hex
--- a/tests/cases/rq_clamp_inverted.cfg.hex
+++ b/tests/cases/rq_clamp_inverted.cfg.hex
@@ -0,0 +1,64 @@
+ae6ce0fe
+00f2ed21
+00000024
+22b7d23f
+1210c119
+00000015
+59bbe1ef
+b08fe6ea
+00000082
+5f4a4465
+82ac4244
+0000008f
+ed143749
+265744c7
+00000075
+0f5a3204
+340d420f
+00000098
+2bf9f025
+a9ce1729
+00000083
+feb2f92c
+c99c54c4
+0000006e
+00ffeac6
+00001bbe
+00ffe3e0
+00ffedc8
+00fff960
+00fff34b
+00000e97
+002835f3
+001738ef
+00197b98
+0019d3dd
+0019c4aa
+00173506
+0017c527
+0018cff6
+001e8744
+00001101
+00040006
+00000000
+00000000
+00000000
+80001234
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/rq_clamp_inverted.in.hex b/tests/cases/rq_clamp_inverted.in.hex
--- a/tests/cases/rq_clamp_inverted.in.hex
+++ b/tests/cases/rq_clamp_inverted.in.hex
@@ -0,0 +1,71 @@
+00000000000000046
+2bde84743e835c107
+0a1a970856534f3d9
+06ae72bfe05f2d195
+02f59459fe4b017d5
+02972194779008fab
+072935e9c52e794c9
+1ad5912b8d70fcd79
+04cf0c8b4af3f6a59
+003d544fcae83b653
+075e69332755c8aed
+03b8b232b656fda47
+0bf500c3556c17c32
+0b41ec6a104d21946
+180b0585000b6e914
+0149b30064e6a27af
+0add33fd861a1712f
+0772c82324d4fba62
+0c3649b00ae119a94
+0cb27abb5b8f4e249
+0248ecdebf8abd39b
+14a907e39835da783
+08f2389efa34221ad
+01a5b47012050d0d8
+02ac45af8f573432e
+0b81f5551cff08399
+00d6c3a9cf8917e49
+03f303b392bb5ab11
+122637d20019a241d
+0e756cacf88eb4cb9
+0b607010d890a7ad9
+0c1b5c25a02085071
+0d1bc6f5a805cf9f3
+0391062515785662f
+0d15e137d1f58d4a3
+15b9cbc42d4963d4f
+2638e83fca8bfc05d
+0149d657416a70c97
+047af21a02714924b
+06165c074a47ab8a6
+0d088787641748323
+07eb7d01070f00381
+146ba5b0a8206cf18
+09b20441f496e9661
+04d2d4825671d4825
+0d04752526ff2e0e9
+05556e9d895085169
+036f7ec5b3e3932e9
+06367fdd11d27b9e8
+1952b3eca546bff8f
+0a513de3c55f87ed2
+0465575bcd38ea4e6
+08b33e2e02c34108a
+0a719cc8eec6d916d
+0385f2a3e473810af
+04f8317cbe9a38cea
+16e454bbe18123457
+0cb930f95e747221f
+02258d0a6c7f82ca1
+0445255fcd8ffa184
+0e6d696738f6da512
+08662fb909c5e3206
+000f1fd2c8bb9433e
+18b27b649ce7f1709
+0f9a92753c6237d5e
+0835ccb8a30ae3ef7
+0c9fa063eb17822ff
+0d2abbca3021da3b0
+023ec656db7101cf4
+0e1d0b58c3e2f3319
+1095e8f2fe5f1f343
diff -ruN a/tests/cases/rq_clamp_inverted.out.hex b/tests/cases/rq_clamp_inverted.out.hex
--- a/tests/cases/rq_clamp_inverted.out.hex
+++ b/tests/cases/rq_clamp_inverted.out.hex
@@ -0,0 +1,25 @@
+00000000000000018
+21212121212121212
+01212121212121212
+01212121212121212
+11212121212121212
+01212121212121212
+01212121212121212
+01212121212121212
+11212121212121212
+01212121212121212
+01212121212121212
+01212121212121212
+11212121212121212
+21212121212121212
+01212121212121212
+01212121212121212
+11212121212121212
+01212121212121212
+01212121212121212
+01212121212121212
+11212121212121212
+01212121212121212
+01212121212121212
+01212121212121212
+11212121212121212
diff -ruN a/tests/cases/rq_clamp_inverted.txt b/tests/cases/rq_clamp_inverted.txt
--- a/tests/cases/rq_clamp_inverted.txt
+++ b/tests/cases/rq_clamp_inverted.txt
@@ -0,0 +1 @@
+Release 1.2 clamp with ACT_MIN 52 above ACT_MAX 18 (ACTIVATION 0x1234) at zero point 17, stride 2, width 7, two frames of five rows, every output byte 18. Sticky status bits 3..0 end at 0x0.
diff -ruN a/tests/cases/rq_clamp_relu6.cfg.hex b/tests/cases/rq_clamp_relu6.cfg.hex
--- a/tests/cases/rq_clamp_relu6.cfg.hex
+++ b/tests/cases/rq_clamp_relu6.cfg.hex
@@ -0,0 +1,64 @@
+b75ddc12
+dbfc5ba8
+00000001
+8971eb0e
+9f5c034f
+0000002d
+866cc2ea
+97b7557c
+000000f8
+724377ec
+d683a0de
+000000b8
+7027d1db
+e83d4330
+000000f5
+47cc56f9
+668a811c
+00000052
+bb09928e
+1027d603
+00000044
+5fce32d6
+07c537af
+000000de
+00ffe558
+00ffff2a
+00ffe836
+00ffe36b
+0000146c
+00fff4f1
+00fff3d5
+00ecae68
+0018f48d
+0017d2e1
+0018fca1
+0018991b
+001987b5
+0016354e
+001510e4
+001b25b5
+0000ec02
+00040008
+00000000
+00000000
+00000000
+800014ec
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/rq_clamp_relu6.in.hex b/tests/cases/rq_clamp_relu6.in.hex
--- a/tests/cases/rq_clamp_relu6.in.hex
+++ b/tests/cases/rq_clamp_relu6.in.hex
@@ -0,0 +1,91 @@
+0000000000000005a
+2b9ca8a7b75973b5e
+0b95a057e5828004c
+0e34edd51977cdeee
+0d9be68679ee9dd69
+0b97746433e8874e5
+070fa886d2ff7ae8a
+03af4bded0a140630
+0ab3edbccb549189e
+136f0eb2d95b66d24
+0438dafab19a2feec
+0da8eb1cfdfb5bcd4
+000cd5034b40279ae
+07da2a645053b440e
+008c70d01abfc3940
+0cb68a4c909202894
+0cd9dea1d78c065d9
+0984c4621ea92732e
+14a398f28a193cbe3
+04bce872e288236f7
+0ec0bfdb81c5d2ff1
+05ea5bfb3f034b4cc
+087c6bc7600163585
+0464166ea424faece
+0e143ad2e27157f81
+09e45279f49aad258
+08f51b0ea5b3c5313
+10f8a7917d2477d03
+0ccf5b2166025edb6
+0098b3ec27b4d5913
+03014b472cb6f9972
+0dcab82087c5da672
+07ccdecae23176cf2
+09eba86d4dd38b4ad
+0e1c5f33bb81061ce
+0f210e48a1de82ed1
+10e55994f86e2f005
+0027295dbf991d65a
+0b9ef21e313db7b59
+06ec86ebeccf48f84
+0524e4e78df65d3f8
+0562fcf5172ea61bb
+01d028fcaddd00b47
+06a54884fd8c37569
+04d0250518c0c2cb7
+1fd28af46e6d4fa7d
+20924473b5976a89c
+0ad40ef5f7b083af9
+04dc5a3cd0581bcc2
+00f1185879b5a8162
+0cf450964689e3616
+0a9dbbe242e765172
+091e032a78c2f35ab
+0849e953240e7856c
+12089de146e5869a4
+0840de3cf0a829439
+0584b1411670a02fd
+0109a2be411677327
+016de661e72d4898e
+0850ddbd98e002db8
+0fb3deb4e7356a921
+0b1126a9e9264f6e0
+0df05acabe3796186
+1d05c681a5e1c97ed
+0a0bbcc08db80ae67
+0c2db6b5ce025ce0a
+064e27fc15d592fa5
+07ccd01572285bbd2
+060938635d0d4df00
+02610bd2ff7b7e4d0
+09ff54e1bb1345040
+02f5bf06e1f2399c7
+18dac7c70a4716384
+03b2697a6819fd160
+0b49d252165815a08
+016ad8f46653c77f5
+0d9f9735c717163a8
+045140cedb78e0816
+0e0871707d05541ec
+022d8699f13a3a16d
+0c5ec60586e73661b
+1ae52f9d99674c6a4
+0ff07918cbbde55b6
+0efa49b7be093491b
+0b7a3a59f810d5ed7
+0095b0509c2c93791
+036080e8c00980049
+03b33e3d5f6eefe4d
+04a620221e487892a
+0a9313c4073ec9dcb
+11af10041ba379e46
diff -ruN a/tests/cases/rq_clamp_relu6.out.hex b/tests/cases/rq_clamp_relu6.out.hex
--- a/tests/cases/rq_clamp_relu6.out.hex
+++ b/tests/cases/rq_clamp_relu6.out.hex
@@ -0,0 +1,91 @@
+0000000000000005a
+2ecececfdecfcecec
+0ecececffecececec
+0ececec0dec14ecec
+0ececf305ececf7ec
+0ecec14faecec14f9
+0ecf2ec06ecececec
+0ececfcfcf009ecec
+0ecefecffecec1412
+1ecececececececec
+0ecececefecececec
+0ececf4f5ecececec
+0ecf3ecececec14fa
+0ecececececec14ec
+0eced1302ecececec
+0ecececfcececec0b
+0eceefaeeececf0ec
+0ececf9edecececec
+1ecf2ecf914ececec
+0ecf7ecedf514ecec
+0ecec0ef3ec01ecec
+0ecf2ececec1414ec
+0ecec14ececec14ec
+0ecececececeeec14
+0ec00ecfdec01090f
+0ecececeeecec14ec
+0ecec07efecececfd
+1ecec06ecec1414ec
+0ecfdec01ec1414f8
+0ec0414f4ec1414fe
+0ec11ecf5ec06ecec
+0ec1410ecfef5ecec
+0ecffecfeecec14ec
+0ecf0ececf7ec14ec
+0ec0a14f014ececec
+0ecececececec14ec
+1ecf9ecf9ecececec
+0ecf5ececf0ececec
+0ececec01ecec14ec
+0ecf3ecf1ec14ecec
+0ecf414efef02ecec
+0ecee14f3ecec1414
+0ecececfb08ec14ec
+0ececec0a0cec14ec
+0ecececeef2ecf9ec
+1ececec01ecececec
+2ecec14f1ec14fdec
+0ecec14ececec11f5
+0ecec05feececec14
+0ecececfc0114ecec
+0ecececececec14ec
+0ecf5ececec1414ec
+0ecec14fb0c14ecec
+0ecefecf8ecececec
+1ececf6ecececec14
+0ecececeeececf6ec
+0ecececf2ecfbecec
+0ececf5ec141414ec
+0ecec14faececec10
+0ecec09ececececec
+0ecec10f8ecf414ec
+0ececececec14f0ec
+0ececedf4ffec14ee
+1ecececececececed
+0ececececffececec
+0ecececeff60fecec
+0ecfd08f4031414ec
+0ecec140fecec14f8
+0eceef9ec1407ecec
+0ecf7ec0bf9ececef
+0ecf3ecf9ec1414ec
+0ec09ecf4ec1114f2
+1ec11f5fd00ececec
+0ececf9f3ec0314ec
+0ecececfaecececec
+0ecf2ecececec14ec
+0ecf50cfb1414ec01
+0ec0aecf1ecececf5
+0ecececfafa0f09ec
+0ececffefecf7ecec
+0ecececf8ecececec
+1ecec14ec081414ec
+0ecfdecec010c14ec
+0ececf5f7ecececec
+0ecf8f4ecececec14
+0ec03ecf7ececec00
+0ec0aecececececec
+0ecececf4ec0aecec
+0ec01ececec04ecec
+0ecececececececec
+1eced04f2ec080eec
diff -ruN a/tests/cases/rq_clamp_relu6.txt b/tests/cases/rq_clamp_relu6.txt
--- a/tests/cases/rq_clamp_relu6.txt
+++ b/tests/cases/rq_clamp_relu6.txt
@@ -0,0 +1 @@
+Release 1.2 clamp as a ReLU6-like range at zero point -20, ACT_MIN -20 and ACT_MAX 20 (ACTIVATION 0x14EC), stride 1, dilation 2, width 9, two frames of five rows. Sticky status bits 3..0 end at 0x0.

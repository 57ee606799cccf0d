import pya

# a palette of 256 colours without dithering keeps the dense cell pattern small
image = pya.QImage(picture)
if image.isNull():
    raise RuntimeError(f"cannot read {picture}")
flags = pya.Qt_ImageConversionFlag.ThresholdDither | pya.Qt_ImageConversionFlag.AvoidDither
if not image.convertToFormat(pya.QImage.Format_Indexed8, flags).save(picture):
    raise RuntimeError(f"cannot write {picture}")

// Run log
#pragma once

#include <fstream>
#include <string>

namespace skew {

class Log {
 public:
  bool open(const std::string& path);
  bool detailed() const { return file_.is_open(); }
  void line(const std::string& text);
  void progress(const std::string& text);
  void warn(const std::string& text);

 private:
  std::ofstream file_;
};

std::string fixed(double value, int decimals = 6);

}  // namespace skew
